name,figure,value
decon,bench_cycles_per_pixel,8
decon,bench_pixels_within_1lsb_pct,100
decon,cell_area_um2,13253.1
decon,core_area_um2,37697.1
decon,die_area_um2,39440.2
decon,die_aspect,1.5863
decon,excepted_endpoints,12864
decon,exceptions,14
decon,hold_slack_ns,0.005147
decon,max_delays_ns,10.943
decon,period_ns,0.943
decon,power_mw,85.479
decon,setup_slack_ns,0.034373
decon,synth_cells,97048
decon,timed_endpoints,45587
decon,wire_length_um,500573
decon_e4,bench_cycles_per_pixel,4
decon_e4,bench_pixels_within_1lsb_pct,100
decon_e4,cell_area_um2,15722.4
decon_e4,core_area_um2,41501.9
decon_e4,die_area_um2,43329.9
decon_e4,die_aspect,1.58693
decon_e4,excepted_endpoints,12486
decon_e4,exceptions,14
decon_e4,hold_slack_ns,0.005288
decon_e4,max_delays_ns,10.943
decon_e4,period_ns,0.943
decon_e4,power_mw,114.945
decon_e4,setup_slack_ns,0.033211
decon_e4,synth_cells,114168
decon_e4,timed_endpoints,53915
decon_e4,wire_length_um,563360
