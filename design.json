{
  "top": "lugger_iq",
  "files": [
    "rtl/lq_clock_gate.sv",
    "rtl/lq_sram_64x64.sv",
    "rtl/lq_config.sv",
    "rtl/lq_dispatch.sv",
    "rtl/lq_scoreboard.sv",
    "rtl/lq_iq_port.sv",
    "rtl/lq_grant.sv",
    "rtl/lq_read_addr.sv",
    "rtl/lq_regfile.sv",
    "rtl/lq_operand.sv",
    "rtl/lq_payload.sv",
    "rtl/lugger_iq.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "lugger_iq_tb",
    "files": ["model/fakeregfile_64x64.sv", "tb/lugger_iq_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3",
                 "+test=reset", "+test=config", "+test=errors", "+test=dispatch_full", "+test=loads",
                 "+test=d1_tag", "+test=sharing", "+test=sweep"]
  },
  "spec": "doc/specification.rst",
  "model": "model/lugger_iq_model.py",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_issues_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
