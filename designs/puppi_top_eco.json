{
  "top": "puppi_top",
  "files": [
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/sync_2ff.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/range_log2.sv",
    "build/eco/rtl/pair_unit.sv",
    "build/eco/rtl/puppi_tile.sv",
    "build/eco/rtl/sram_256x64.sv",
    "build/eco/rtl/sram_256x32.sv",
    "build/eco/rtl/input_writer.sv",
    "build/eco/rtl/event_buffer.sv",
    "build/eco/rtl/charged_feeder.sv",
    "build/eco/rtl/neutral_feeder.sv",
    "build/eco/rtl/broadcast.sv",
    "build/eco/rtl/central_reduction.sv",
    "build/eco/rtl/standardizer.sv",
    "build/eco/rtl/weight_lookup.sv",
    "build/eco/rtl/completion_buffer.sv",
    "build/eco/rtl/apb_config.sv",
    "build/eco/rtl/port_gate.sv",
    "build/eco/rtl/keep_compare.sv",
    "build/eco/rtl/pt_keep_register.sv",
    "build/eco/rtl/puppi_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "puppi_tb",
    "files": [
      "build/eco/tb/puppi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload +verilator+error+limit+1000",
      "+test=inslot +case=random +verilator+error+limit+1000",
      "+test=single +case=single +verilator+error+limit+1000",
      "+test=stalls +case=random +seed=3 +verilator+error+limit+1000",
      "+test=stalls +case=pt_keep +seed=18 +verilator+error+limit+1000",
      "+test=framing +case=framing +verilator+error+limit+1000",
      "+test=apb +case=pair_units +verilator+error+limit+1000",
      "+test=core_reset +case=defaults +seed=5 +sweep +verilator+error+limit+1000",
      "+test=core_reset +case=workload +seed=2 +verilator+error+limit+1000",
      "+test=apb_reset +case=random +seed=7 +verilator+error+limit+1000",
      "+test=both_resets +case=defaults +seed=11 +sweep +verilator+error+limit+1000",
      "+test=drain +case=workload +verilator+error+limit+1000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/puppi_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "puppi_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/puppi_top_eco/setup.tcl",
    "sdc": [
      "constraints/puppi_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Recursive Architectures for 2DLNS Multiplication",
      "Multidimensional Logarithmic Number System: Mathematical Operations"
    ]
  }
}
