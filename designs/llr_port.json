{
  "top": "llr_port",
  "files": [
    "rtl/llr_gf_multiplier.v",
    "rtl/llr_gf_inverter.v",
    "rtl/llr_syndrome.v",
    "rtl/llr_keyeq.v",
    "rtl/llr_chien.v",
    "rtl/llr_gearbox.v",
    "rtl/llr_rf_64x64.v",
    "rtl/llr_delay_line.v",
    "rtl/llr_decoder.v",
    "rtl/llr_clock_gate.v",
    "rtl/llr_ram_256x64.v",
    "rtl/llr_ack_unit.v",
    "rtl/llr_xbi_out.v",
    "rtl/llr_replay_hold.v",
    "rtl/llr_replay_store.v",
    "rtl/llr_egress_queue.v",
    "rtl/llr_tx_framer.v",
    "rtl/llr_port_csr.v",
    "rtl/llr_port.v"
  ],
  "inc": ["rtl"],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "llr_port_tb",
    "files": ["tb/llr_port_tb.sv"],
    "inc": ["rtl", "tb"],
    "data": ["tests/cases/rs_patterns.hex"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=failures",
      "+test=stalls",
      "+test=starve",
      "+test=resets",
      "+test=decoder",
      "+test=protocol",
      "+test=link_latency",
      "+test=replay"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rs.py",
  "macros": ["fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/llr_port/setup.tcl", "sdc": ["constraints/llr_port.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
