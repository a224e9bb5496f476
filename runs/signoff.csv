name,figure,value
padma_rrc,bench_crossings_per_object,1
padma_rrc,bench_cycles,107401
padma_rrc,bench_idle_end_ns,893221
padma_rrc,bench_idle_start_ns,887221
padma_rrc,bench_lookups_per_cycle,1
padma_rrc,bench_req_cycles_per_packet,4
padma_rrc,bench_sustained_end_ns,847840
padma_rrc,bench_sustained_start_ns,830375
padma_rrc,bench_updates_per_cycle,2
padma_rrc,cell_area_um2,847963
padma_rrc,core_area_um2,4.15536e+06
padma_rrc,die_area_um2,7.84e+06
padma_rrc,excepted_endpoints,1164
padma_rrc,exceptions,34
padma_rrc,hold_slack_ns,0.039205
padma_rrc,max_delays_ns,8.3167
padma_rrc,period_ns,8.3167
padma_rrc,power_mw,17.6818
padma_rrc,setup_slack_ns,0.421428
padma_rrc,synth_cells,39510
padma_rrc,timed_endpoints,61536
padma_rrc,wire_length_um,2.84927e+06
padma_rrc-crc,bench_crossings_per_object,1
padma_rrc-crc,bench_cycles,107392
padma_rrc-crc,bench_idle_end_ns,893146
padma_rrc-crc,bench_idle_start_ns,887146
padma_rrc-crc,bench_lookups_per_cycle,1
padma_rrc-crc,bench_req_cycles_per_packet,4
padma_rrc-crc,bench_sustained_end_ns,847790
padma_rrc-crc,bench_sustained_start_ns,830325
padma_rrc-crc,bench_updates_per_cycle,2
padma_rrc-crc,cell_area_um2,849321
padma_rrc-crc,core_area_um2,4.15536e+06
padma_rrc-crc,die_area_um2,7.84e+06
padma_rrc-crc,excepted_endpoints,1160
padma_rrc-crc,exceptions,34
padma_rrc-crc,hold_slack_ns,0.024013
padma_rrc-crc,max_delays_ns,8.3167
padma_rrc-crc,period_ns,8.3167
padma_rrc-crc,power_mw,18.0501
padma_rrc-crc,setup_slack_ns,0.465932
padma_rrc-crc,synth_cells,39224
padma_rrc-crc,timed_endpoints,61536
padma_rrc-crc,wire_length_um,3.01301e+06
padma_rrc-fill,bench_crossings_per_object,1
padma_rrc-fill,bench_cycles,107392
padma_rrc-fill,bench_idle_end_ns,893146
padma_rrc-fill,bench_idle_start_ns,887146
padma_rrc-fill,bench_lookups_per_cycle,1
padma_rrc-fill,bench_req_cycles_per_packet,4
padma_rrc-fill,bench_sustained_end_ns,847790
padma_rrc-fill,bench_sustained_start_ns,830325
padma_rrc-fill,bench_updates_per_cycle,2
padma_rrc-fill,cell_area_um2,849321
padma_rrc-fill,core_area_um2,4.15536e+06
padma_rrc-fill,die_area_um2,7.84e+06
padma_rrc-fill,excepted_endpoints,1160
padma_rrc-fill,exceptions,34
padma_rrc-fill,hold_slack_ns,0.024013
padma_rrc-fill,max_delays_ns,8.3167
padma_rrc-fill,period_ns,8.3167
padma_rrc-fill,power_mw,18.0501
padma_rrc-fill,setup_slack_ns,0.465932
padma_rrc-fill,synth_cells,39224
padma_rrc-fill,timed_endpoints,61536
padma_rrc-fill,wire_length_um,3.01301e+06
padma_rrc64,bench_crossings_per_object,1
padma_rrc64,bench_cycles,115969
padma_rrc64,bench_idle_end_ns,964478
padma_rrc64,bench_idle_start_ns,958478
padma_rrc64,bench_lookups_per_cycle,1
padma_rrc64,bench_req_cycles_per_packet,4
padma_rrc64,bench_sustained_end_ns,918997
padma_rrc64,bench_sustained_start_ns,901532
padma_rrc64,bench_updates_per_cycle,2
padma_rrc64,cell_area_um2,912912
padma_rrc64,core_area_um2,4.15536e+06
padma_rrc64,die_area_um2,7.84e+06
padma_rrc64,excepted_endpoints,1172
padma_rrc64,exceptions,34
padma_rrc64,hold_slack_ns,0.059061
padma_rrc64,max_delays_ns,8.3167
padma_rrc64,period_ns,8.3167
padma_rrc64,power_mw,17.6576
padma_rrc64,setup_slack_ns,0.471391
padma_rrc64,synth_cells,42081
padma_rrc64,timed_endpoints,66182
padma_rrc64,wire_length_um,3.22792e+06
padma_rrc64-fill,bench_crossings_per_object,1
padma_rrc64-fill,bench_cycles,115960
padma_rrc64-fill,bench_idle_end_ns,964403
padma_rrc64-fill,bench_idle_start_ns,958403
padma_rrc64-fill,bench_lookups_per_cycle,1
padma_rrc64-fill,bench_req_cycles_per_packet,4
padma_rrc64-fill,bench_sustained_end_ns,918947
padma_rrc64-fill,bench_sustained_start_ns,901482
padma_rrc64-fill,bench_updates_per_cycle,2
padma_rrc64-fill,cell_area_um2,910457
padma_rrc64-fill,core_area_um2,4.15536e+06
padma_rrc64-fill,die_area_um2,7.84e+06
padma_rrc64-fill,excepted_endpoints,1168
padma_rrc64-fill,exceptions,34
padma_rrc64-fill,hold_slack_ns,0.043608
padma_rrc64-fill,max_delays_ns,8.3167
padma_rrc64-fill,period_ns,8.3167
padma_rrc64-fill,power_mw,17.6713
padma_rrc64-fill,setup_slack_ns,0.517011
padma_rrc64-fill,synth_cells,42396
padma_rrc64-fill,timed_endpoints,66160
padma_rrc64-fill,wire_length_um,3.28087e+06
padma_rrc64-power,bench_crossings_per_object,1
padma_rrc64-power,bench_cycles,115969
padma_rrc64-power,bench_idle_end_ns,964478
padma_rrc64-power,bench_idle_start_ns,958478
padma_rrc64-power,bench_lookups_per_cycle,1
padma_rrc64-power,bench_req_cycles_per_packet,4
padma_rrc64-power,bench_sustained_end_ns,918997
padma_rrc64-power,bench_sustained_start_ns,901532
padma_rrc64-power,bench_updates_per_cycle,2
padma_rrc64-power,cell_area_um2,950190
padma_rrc64-power,core_area_um2,4.15536e+06
padma_rrc64-power,die_area_um2,7.84e+06
padma_rrc64-power,excepted_endpoints,1164
padma_rrc64-power,exceptions,34
padma_rrc64-power,hold_slack_ns,0.05066
padma_rrc64-power,max_delays_ns,8.3167
padma_rrc64-power,period_ns,8.3167
padma_rrc64-power,power_mw,61.4357
padma_rrc64-power,setup_slack_ns,0.472213
padma_rrc64-power,standard_cell_power_mw,20.3184
padma_rrc64-power,synth_cells,43729
padma_rrc64-power,timed_endpoints,67249
padma_rrc64-power,wire_length_um,3.62905e+06
padma_rrc64-slots,bench_crossings_per_object,1
padma_rrc64-slots,bench_cycles,115960
padma_rrc64-slots,bench_idle_end_ns,964403
padma_rrc64-slots,bench_idle_start_ns,958403
padma_rrc64-slots,bench_lookups_per_cycle,1
padma_rrc64-slots,bench_req_cycles_per_packet,4
padma_rrc64-slots,bench_sustained_end_ns,918947
padma_rrc64-slots,bench_sustained_start_ns,901482
padma_rrc64-slots,bench_updates_per_cycle,2
padma_rrc64-slots,cell_area_um2,910457
padma_rrc64-slots,core_area_um2,4.15536e+06
padma_rrc64-slots,die_area_um2,7.84e+06
padma_rrc64-slots,excepted_endpoints,1168
padma_rrc64-slots,exceptions,34
padma_rrc64-slots,hold_slack_ns,0.043608
padma_rrc64-slots,max_delays_ns,8.3167
padma_rrc64-slots,period_ns,8.3167
padma_rrc64-slots,power_mw,17.6713
padma_rrc64-slots,setup_slack_ns,0.517011
padma_rrc64-slots,synth_cells,42396
padma_rrc64-slots,timed_endpoints,66160
padma_rrc64-slots,wire_length_um,3.28087e+06
