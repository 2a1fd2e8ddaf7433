name,figure,value
decon,bench_cycles_per_pixel,8
decon,bench_pixels_within_1lsb_pct,100
decon,cell_area_um2,13854.4
decon,core_area_um2,37697.1
decon,die_area_um2,39440.2
decon,die_aspect,1.5863
decon,excepted_endpoints,12914
decon,exceptions,14
decon,hold_slack_ns,0.007147
decon,max_delays_ns,10.943
decon,period_ns,0.943
decon,power_mw,87.8456
decon,setup_slack_ns,0.040572
decon,synth_cells,101372
decon,timed_endpoints,46471
decon,wire_length_um,516353
decon_e4,bench_cycles_per_pixel,4
decon_e4,bench_pixels_within_1lsb_pct,100
decon_e4,cell_area_um2,16227.4
decon_e4,core_area_um2,41501.9
decon_e4,die_area_um2,43329.9
decon_e4,die_aspect,1.58693
decon_e4,excepted_endpoints,12420
decon_e4,exceptions,14
decon_e4,hold_slack_ns,0.005999
decon_e4,max_delays_ns,10.943
decon_e4,period_ns,0.943
decon_e4,power_mw,115.857
decon_e4,setup_slack_ns,0.027673
decon_e4,synth_cells,118084
decon_e4,timed_endpoints,54137
decon_e4,wire_length_um,587149
