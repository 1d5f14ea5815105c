{
  "top": "burrow_fmc",
  "files": [
    "rtl/fmc_pkg.sv",
    "rtl/fmc_sram_256x64.sv",
    "rtl/fmc_clock_gate.sv",
    "rtl/fmc_sync.sv",
    "rtl/slice_ingress.sv",
    "rtl/slice_merge.sv",
    "rtl/slice_store.sv",
    "rtl/slice_renumber.sv",
    "rtl/slice_egress.sv",
    "rtl/fmc_slice.sv",
    "rtl/desc_ecc_pkg.sv",
    "rtl/fmc_reset_sync.sv",
    "rtl/desc_ecc_encode.sv",
    "rtl/desc_ecc_syndrome.sv",
    "rtl/desc_ecc_correct.sv",
    "rtl/desc_queue.sv",
    "rtl/desc_writeback.sv",
    "rtl/desc_table.sv",
    "rtl/fabric_merge_pair.sv",
    "rtl/fabric_merge_skid.sv",
    "rtl/fabric_merge.sv",
    "rtl/ring_node.sv",
    "rtl/ring_bridge.sv",
    "rtl/fmc_status_flush.sv",
    "rtl/fmc_status.sv",
    "rtl/burrow_fmc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "burrow_fmc_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/models/INVx1_ASAP7_75t_L.sv",
      "tb/models/AO22x1_ASAP7_75t_L.sv",
      "tb/fmc_ref_model.sv",
      "tb/burrow_fmc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=mask_only +seed=2",
      "+test=min_tiles +seed=13",
      "+test=backpressure +seed=3",
      "+test=hazards +seed=4",
      "+test=drops +seed=5",
      "+test=open_limit +seed=6",
      "+test=ecc +seed=7",
      "+test=flush +seed=8",
      "+test=resets +seed=9",
      "+test=reset_sweep +seed=10",
      "+test=cases +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/fmc_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fmc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/burrow_fmc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sector",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
