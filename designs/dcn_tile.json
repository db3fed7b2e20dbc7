{
  "top": "dcn_tile",
  "files": [
    "rtl/dcn_pkg.sv",
    "rtl/dcn_clock_gate.sv",
    "rtl/dcn_feature_bank.sv",
    "rtl/dcn_feature_store.sv",
    "rtl/dcn_interpolator.sv",
    "rtl/dcn_mac_array.sv",
    "rtl/dcn_tile.sv",
    "rtl/dcn_weight_ram.sv",
    "rtl/dcn_weight_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dcn_tb",
    "files": [
      "rtl/dcn_apb_regs.sv",
      "rtl/dcn_cmd_sync.sv",
      "rtl/dcn_feature_ingress.sv",
      "rtl/dcn_offset.sv",
      "rtl/dcn_offset_address.sv",
      "rtl/dcn_offset_axis.sv",
      "rtl/dcn_offset_ram.sv",
      "rtl/dcn_offset_reduce.sv",
      "rtl/dcn_offset_requant.sv",
      "rtl/dcn_offset_result.sv",
      "rtl/dcn_reset_sync.sv",
      "rtl/dcn_result_packer.sv",
      "rtl/dcn_rq_ram.sv",
      "rtl/dcn_sequencer.sv",
      "rtl/dcn_sigmoid.sv",
      "rtl/dcn_status_sync.sv",
      "rtl/dcn_sync.sv",
      "rtl/dcn_top.sv",
      "rtl/dcn_weight_ingress.sv",
      "tb/dcn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=edges +seed=2",
      "+test=stream +seed=3",
      "+test=stream +seed=10",
      "+test=apb +seed=4",
      "+test=resets +seed=5",
      "+test=crossing +seed=6",
      "+test=status +seed=7",
      "+test=minreset +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=minreset +seed=9 +verilator+rand+reset+2 +verilator+seed+9"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0"
  },
  "spec": "doc/spec.rst",
  "model": "model/dcn_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dcn_tile.cfg.tcl",
    "sdc": [
      "sdc/dcn_tile.sdc"
    ]
  },
  "goal": {
    "figure": "tile_cycles_times_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "CORDIC-Algorithmen verbinden Mathematik, Computer-Architektur und Anwendungen",
      "Architecture and FPGA Implementation of the CORDIC Algorithm for Fingerprints Recognition Systems"
    ]
  }
}
