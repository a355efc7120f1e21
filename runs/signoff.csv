name,figure,value
band_engine,bench_spectrum_cycles,256
band_engine,cell_area_um2,11898.5
band_engine,core_area_um2,27132.4
band_engine,die_area_um2,28108.3
band_engine,excepted_endpoints,0
band_engine,exceptions,1
band_engine,hold_slack_ns,0.008646
band_engine,period_ns,0.943
band_engine,power_mw,110.146
band_engine,setup_slack_ns,0.008522
band_engine,synth_cells,71742
band_engine,timed_endpoints,60755
band_engine,wire_length_um,412864
rtsa,bench_spectrum_cycles,256
rtsa,cell_area_um2,7207.8
rtsa,core_area_um2,355055
rtsa,die_area_um2,356403
rtsa,excepted_endpoints,20657
rtsa,exceptions,15
rtsa,hold_slack_ns,0.007625
rtsa,max_delays_ns,10.943
rtsa,period_ns,0.943
rtsa,power_mw,687.062
rtsa,setup_slack_ns,0.007031
rtsa,synth_cells,29661
rtsa,timed_endpoints,36775
rtsa,wire_length_um,546844
