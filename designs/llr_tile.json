{
  "top": "llr_tile",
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
    "rtl/llr_port.v",
    "rtl/llr_sync_2ff.v",
    "rtl/llr_reset_sync.v",
    "rtl/llr_credit_pool.v",
    "rtl/llr_ingress_slice.v",
    "rtl/llr_egress_slice.v",
    "rtl/llr_reg_front.v",
    "rtl/llr_reg_core.v",
    "rtl/llr_tile.v"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "rclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rrst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "llr_tile_tb",
    "files": ["tb/llr_tile_tb.sv"],
    "inc": ["rtl", "tb"],
    "data": ["tests/cases/rs_patterns.hex"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=failures",
      "+test=stalls",
      "+test=starve",
      "+test=one_vl",
      "+test=core_reset",
      "+test=register_reset",
      "+test=reset_sweep",
      "+test=decoder",
      "+test=protocol",
      "+test=link_latency",
      "+test=replay"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rs.py",
  "macros": ["llr_port", "fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/llr_tile/setup.tcl", "sdc": ["constraints/llr_tile.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
