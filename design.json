{
  "top": "nsanje_bie",
  "files": [
    "rtl/bie_pkg.sv",
    "rtl/bie_sync.sv",
    "rtl/bie_clock_gate.sv",
    "rtl/bie_sram.sv",
    "rtl/bie_secded.sv",
    "rtl/bie_intake.sv",
    "rtl/bie_match.sv",
    "rtl/bie_snoop.sv",
    "rtl/bie_collect.sv",
    "rtl/bie_vbuf.sv",
    "rtl/bie_mwrite.sv",
    "rtl/bie_regs.sv",
    "rtl/bie_mbist.sv",
    "rtl/nsanje_bie.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "nsanje_bie_tb",
    "files": ["tb/bie_tb_pkg.sv", "tb/nsanje_bie_tb.sv"],
    "inc": [],
    "data": [
      "tests/cases/ecc_lines.hex",
      "tests/cases/ecc_counts.hex",
      "tests/cases/registers.hex",
      "tests/cases/seq_r4.hex",
      "tests/cases/seq_r5.hex",
      "tests/cases/seq_r6.hex",
      "tests/cases/seq_three.hex",
      "tests/cases/seq_case1.hex",
      "tests/cases/seq_s3.hex",
      "tests/cases/seq_accept.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=latency",
      "+test=fill_race",
      "+test=dirty_burst",
      "+test=buffer_full",
      "+test=ecc",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=regs_bist",
      "+test=review",
      "+test=lookup_sweep"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bie_model.py",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
