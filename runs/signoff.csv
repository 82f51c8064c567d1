name,figure,value
quoll_svd,bench_cycles_per_matrix,230
quoll_svd,bench_cycles_per_matrix_48re,229
quoll_svd,cell_area_um2,29502.5
quoll_svd,core_area_um2,65967.9
quoll_svd,die_area_um2,67089.2
quoll_svd,excepted_endpoints,12
quoll_svd,exceptions,8
quoll_svd,hold_slack_ns,0.005666
quoll_svd,max_delays_ns,2.667
quoll_svd,period_ns,0.889
quoll_svd,power_mw,145.013
quoll_svd,setup_slack_ns,0.01002
quoll_svd,synth_cells,206484
quoll_svd,timed_endpoints,87586
quoll_svd,wire_length_um,998095
