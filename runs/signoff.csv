name,figure,value
dewarp,bench_frame_cycles,2.45046e+06
dewarp,bench_virus_end_ns,968488
dewarp,bench_virus_start_ns,918488
dewarp,cell_area_um2,1.08236e+06
dewarp,core_area_um2,4.8543e+06
dewarp,die_area_um2,5.05006e+06
dewarp,excepted_endpoints,968
dewarp,exceptions,18
dewarp,hold_slack_ns,0.093383
dewarp,instance_power_mw,62.4597
dewarp,max_delays_ns,8.333
dewarp,period_ns,8.333
dewarp,power_mw,123.42
dewarp,setup_slack_ns,0.394072
dewarp,synth_cells,51899
dewarp,timed_endpoints,81550
dewarp,wire_length_um,5.53845e+06
dewarp_surround,bench_frame_cycles,2.45046e+06
dewarp_surround,bench_virus_end_ns,968488
dewarp_surround,bench_virus_start_ns,918488
dewarp_surround,cell_area_um2,1.22869e+06
dewarp_surround,core_area_um2,5.07798e+06
dewarp_surround,die_area_um2,5.27753e+06
dewarp_surround,excepted_endpoints,972
dewarp_surround,exceptions,18
dewarp_surround,hold_slack_ns,0.10818
dewarp_surround,max_delays_ns,8.333
dewarp_surround,period_ns,8.333
dewarp_surround,power_mw,122.715
dewarp_surround,setup_slack_ns,0.47466
dewarp_surround,synth_cells,55926
dewarp_surround,timed_endpoints,85164
dewarp_surround,wire_length_um,4.75113e+06
