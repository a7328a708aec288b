name,figure,value
neuron_engine,bench_timestep_cycles,5141
neuron_engine,cell_area_um2,8949.26
neuron_engine,core_area_um2,19787.7
neuron_engine,die_area_um2,21096
neuron_engine,excepted_endpoints,0
neuron_engine,exceptions,2
neuron_engine,hold_slack_ns,0.00812
neuron_engine,period_ns,1.111
neuron_engine,power_mw,47.2849
neuron_engine,setup_slack_ns,0.031724
neuron_engine,synth_cells,49148
neuron_engine,timed_endpoints,48054
neuron_engine,wire_length_um,481318
