name,figure,value
neuron_engine,bench_timestep_cycles,5141
neuron_engine,cell_area_um2,8398.27
neuron_engine,core_area_um2,19787.7
neuron_engine,die_area_um2,21096
neuron_engine,excepted_endpoints,0
neuron_engine,exceptions,2
neuron_engine,hold_slack_ns,0.006994
neuron_engine,period_ns,1.111
neuron_engine,power_mw,43.0422
neuron_engine,setup_slack_ns,0.050902
neuron_engine,synth_cells,43326
neuron_engine,timed_endpoints,48192
neuron_engine,wire_length_um,474409
