name,figure,value
bpm_chip,bench_bucket_rate_pct,100
bpm_chip,bench_sustained_end_ns,366381
bpm_chip,bench_sustained_start_ns,145668
bpm_chip,cell_area_um2,907537
bpm_chip,core_area_um2,4.31607e+06
bpm_chip,die_area_um2,7.9315e+06
bpm_chip,excepted_endpoints,3880
bpm_chip,exceptions,14
bpm_chip,hold_slack_ns,0.012801
bpm_chip,max_delays_ns,11.357
bpm_chip,period_ns,11.357
bpm_chip,power_mw,92.6929
bpm_chip,setup_slack_ns,0.608022
bpm_chip,synth_cells,51912
bpm_chip,timed_endpoints,43352
bpm_chip,wire_length_um,3.52933e+06
