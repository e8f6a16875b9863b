{
  "top": "four_state_bad",
  "files": ["rtl/four_state_bad.sv"],
  "clocks": [{"port": "clk_core", "period_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true}
}
