name,figure,value
alshain_xhci,bench_descriptor_rate,0.9821
alshain_xhci,bench_doorbell_rate,1
alshain_xhci,bench_hit_latency,9
alshain_xhci,bench_trb_fetch_rate,1
alshain_xhci,bench_virus_end_ns,22227
alshain_xhci,bench_virus_start_ns,16227
alshain_xhci,cell_area_um2,35907.1
alshain_xhci,core_area_um2,84703
alshain_xhci,die_area_um2,85970.2
alshain_xhci,excepted_endpoints,492
alshain_xhci,exceptions,11
alshain_xhci,hold_slack_ns,-0.079276
alshain_xhci,max_delays_ns,1.176
alshain_xhci,period_ns,1.176
alshain_xhci,power_mw,108.62
alshain_xhci,setup_slack_ns,-0.474115
alshain_xhci,synth_cells,202343
alshain_xhci,timed_endpoints,152820
alshain_xhci,wire_length_um,2.84703e+06
