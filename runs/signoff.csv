name,figure,value
bmod_partition,bench_dac_msps,1062.5
bmod_partition,bench_symbol_msps,33.2
bmod_partition,cell_area_um2,4407.5
bmod_partition,core_area_um2,14113.4
bmod_partition,die_area_um2,14631.3
bmod_partition,excepted_endpoints,0
bmod_partition,exceptions,4
bmod_partition,hold_slack_ns,0.007033
bmod_partition,period_ns,0.9412
bmod_partition,power_mw,40.6797
bmod_partition,setup_slack_ns,0.00798
bmod_partition,synth_cells,26329
bmod_partition,timed_endpoints,17668
bmod_partition,wire_length_um,170384
bmod_partition_b0,b0_changed_cells,295
bmod_partition_b0,bench_dac_msps,1062.5
bmod_partition_b0,bench_symbol_msps,33.2
bmod_partition_b0,cell_area_um2,4430.5
bmod_partition_b0,core_area_um2,14113.4
bmod_partition_b0,die_area_um2,14631.3
bmod_partition_b0,excepted_endpoints,0
bmod_partition_b0,exceptions,4
bmod_partition_b0,hold_slack_ns,0.003581
bmod_partition_b0,period_ns,0.9412
bmod_partition_b0,power_mw,40.7022
bmod_partition_b0,setup_slack_ns,0.019748
bmod_partition_b0,synth_cells,26329
bmod_partition_b0,timed_endpoints,17668
bmod_partition_b0,wire_length_um,170816
tandil_bmod,bench_dac_msps,1062.5
tandil_bmod,bench_symbol_msps,33.2
tandil_bmod,cell_area_um2,5833.82
tandil_bmod,core_area_um2,109287
tandil_bmod,die_area_um2,110857
tandil_bmod,excepted_endpoints,344
tandil_bmod,exceptions,16
tandil_bmod,hold_slack_ns,0.003298
tandil_bmod,max_delays_ns,0.9412
tandil_bmod,period_ns,0.9412
tandil_bmod,power_mw,198.543
tandil_bmod,setup_slack_ns,0.005152
tandil_bmod,synth_cells,34480
tandil_bmod,timed_endpoints,21971
tandil_bmod,wire_length_um,337684
tandil_bmod_b0,b0_changed_cells,907
tandil_bmod_b0,bench_dac_msps,1062.5
tandil_bmod_b0,bench_symbol_msps,33.2
tandil_bmod_b0,cell_area_um2,5886.15
tandil_bmod_b0,core_area_um2,109287
tandil_bmod_b0,die_area_um2,110857
tandil_bmod_b0,excepted_endpoints,344
tandil_bmod_b0,exceptions,16
tandil_bmod_b0,hold_slack_ns,0.003108
tandil_bmod_b0,max_delays_ns,0.9412
tandil_bmod_b0,period_ns,0.9412
tandil_bmod_b0,power_mw,198.83
tandil_bmod_b0,setup_slack_ns,0.009241
tandil_bmod_b0,synth_cells,34480
tandil_bmod_b0,timed_endpoints,21971
tandil_bmod_b0,wire_length_um,338925
