name,figure,value
mvu_tile,bench_block_cycles,512
mvu_tile,bench_fma_per_cycle,64
mvu_tile,cell_area_um2,3172.59
mvu_tile,core_area_um2,4412.49
mvu_tile,die_area_um2,4442.82
mvu_tile,excepted_endpoints,0
mvu_tile,exceptions,2
mvu_tile,hold_slack_ns,0.006541
mvu_tile,period_ns,1.176
mvu_tile,power_mw,7.14714
mvu_tile,setup_slack_ns,0.09322
mvu_tile,synth_cells,25342
mvu_tile,timed_endpoints,9680
mvu_tile,wire_length_um,113789
mvu_top,bench_block_cycles,512
mvu_top,bench_fma_per_cycle,64
mvu_top,cell_area_um2,3256.22
mvu_top,core_area_um2,115738
mvu_top,die_area_um2,116016
mvu_top,excepted_endpoints,120
mvu_top,exceptions,10
mvu_top,hold_slack_ns,0.003119
mvu_top,max_delays_ns,1.176
mvu_top,period_ns,1.176
mvu_top,power_mw,181.037
mvu_top,setup_slack_ns,0.019541
mvu_top,synth_cells,13453
mvu_top,timed_endpoints,25279
mvu_top,wire_length_um,583063
