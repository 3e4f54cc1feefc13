{
  "top": "tiny",
  "files": ["rtl/tiny.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 8.5, "target_ns": 8.5}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/tiny.sdc"]}
}
