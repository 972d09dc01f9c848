name,figure,value
gambrel_tpp,bench_cycles_per_word,2.9993
gambrel_tpp,bench_window_end_ns,3.69368e+06
gambrel_tpp,bench_window_start_ns,3.17368e+06
gambrel_tpp,bench_words_in_window,20221
gambrel_tpp,cell_area_um2,895321
gambrel_tpp,core_area_um2,4.95655e+06
gambrel_tpp,die_area_um2,8.7025e+06
gambrel_tpp,excepted_endpoints,9912
gambrel_tpp,exceptions,19
gambrel_tpp,hold_slack_ns,0.051436
gambrel_tpp,max_delays_ns,8.573
gambrel_tpp,period_ns,8.573
gambrel_tpp,power_mw,126.558
gambrel_tpp,setup_slack_ns,0.064445
gambrel_tpp,synth_cells,33898
gambrel_tpp,timed_endpoints,63856
gambrel_tpp,wire_length_um,4.87891e+06
