{
  "top": "neuron_engine",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/microcode_ram.sv",
    "rtl/state_ram.sv",
    "rtl/register_file.sv",
    "rtl/multiply_accumulate.sv",
    "rtl/arithmetic_unit.sv",
    "rtl/write_back.sv",
    "rtl/decode.sv",
    "rtl/input_fifo.sv",
    "rtl/spike_fifo.sv",
    "rtl/thread_control.sv",
    "rtl/lane.sv",
    "rtl/synapse_ingress.sv",
    "rtl/config_decoder.sv",
    "rtl/timestep_control.sv",
    "rtl/spike_egress.sv",
    "rtl/neuron_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "neuron_engine_tb",
    "files": [
      "tb/neuron_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rf",
      "+test=sigma_delta",
      "+test=adaptive",
      "+test=arith",
      "+test=config",
      "+test=ready +seed=2",
      "+test=stalls +seed=3",
      "+test=start +seed=4",
      "+test=beats",
      "+test=reset +seed=5",
      "+test=gaps +seed=6"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/neuron_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_timestep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
