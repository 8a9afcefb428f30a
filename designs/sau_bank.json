{
  "top": "sau_bank",
  "files": [
    "rtl/sau_clock_gate.sv",
    "rtl/sau_ram_128x64.sv",
    "rtl/sau_bank_alu.sv",
    "rtl/sau_bank_float.sv",
    "rtl/sau_bank_input.sv",
    "rtl/sau_bank_table.sv",
    "rtl/sau_bank_lookup.sv",
    "rtl/sau_bank_execute.sv",
    "rtl/sau_bank_walk.sv",
    "rtl/sau_bank_link.sv",
    "rtl/sau_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sau_bank_tb",
    "files": [
      "tb/bank/sau_bank_tb_atomics.sv",
      "tb/bank/sau_bank_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bank"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=reset",
      "+test=midreset +seed=1",
      "+test=midreset +seed=2",
      "+test=vectors",
      "+test=hazards",
      "+test=table",
      "+test=rate",
      "+test=streams",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/atomics.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sau_bank/setup.tcl",
    "sdc": [
      "constraints/sau_bank_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Atomic Memory Operations",
      "Understanding Memory Consistency in RISC-V: Caches, Barriers, and Atomics"
    ]
  }
}
