name,figure,value
decon,bench_cycles_per_pixel,8
decon,bench_pixels_within_1lsb_pct,100
decon,cell_area_um2,14106.5
decon,core_area_um2,37697.1
decon,die_area_um2,39440.2
decon,die_aspect,1.5863
decon,excepted_endpoints,13856
decon,exceptions,14
decon,hold_slack_ns,0.006005
decon,max_delays_ns,10.943
decon,period_ns,0.943
decon,power_mw,87.226
decon,setup_slack_ns,0.046096
decon,synth_cells,102932
decon,timed_endpoints,48243
decon,wire_length_um,542775
decon_e4,bench_cycles_per_pixel,4
decon_e4,bench_pixels_within_1lsb_pct,100
decon_e4,cell_area_um2,16535.1
decon_e4,core_area_um2,41501.9
decon_e4,die_area_um2,43329.9
decon_e4,die_aspect,1.58693
decon_e4,excepted_endpoints,13490
decon_e4,exceptions,14
decon_e4,hold_slack_ns,0.00565
decon_e4,max_delays_ns,10.943
decon_e4,period_ns,0.943
decon_e4,power_mw,117.908
decon_e4,setup_slack_ns,0.026508
decon_e4,synth_cells,119112
decon_e4,timed_endpoints,56547
decon_e4,wire_length_um,591540
