{
  "top": "wla_simd",
  "files": [
    "rtl/lib/wla_clock_gate.sv",
    "rtl/lib/wla_sram_64x256.sv",
    "rtl/lib/wla_sram_32x46.sv",
    "rtl/simd/wla_id_gen.sv",
    "rtl/simd/wla_launch.sv",
    "rtl/simd/wla_staging.sv",
    "rtl/simd/wla_vgpr_alloc.sv",
    "rtl/simd/wla_vrf_drain.sv",
    "rtl/simd/wla_wave_table.sv",
    "rtl/simd/wla_wg_queue.sv",
    "rtl/simd/wla_simd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wla_tb",
    "files": [
      "rtl/lib/wla_sync.sv",
      "rtl/lib/wla_sram_128x64.sv",
      "rtl/lib/wla_sram_64x28.sv",
      "rtl/lib/wla_reset_sync.sv",
      "rtl/top/wla_desc_check.sv",
      "rtl/top/wla_csr.sv",
      "rtl/top/wla_dispatch.sv",
      "rtl/top/wla_first_onehot.sv",
      "rtl/top/wla_extent.sv",
      "rtl/top/wla_find_first.sv",
      "rtl/top/wla_range_mask.sv",
      "rtl/top/wla_lds_alloc.sv",
      "rtl/top/wla_select.sv",
      "rtl/top/wla_top.sv",
      "tb/wla_tb_csr.sv",
      "tb/wla_tb_simd.sv",
      "tb/wla_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_simd0",
    "plusargs": [
      "+test=workload",
      "+test=alloc",
      "+test=limits",
      "+test=credits",
      "+test=drops",
      "+test=core_reset",
      "+test=csr_reset",
      "+test=reg_reset",
      "+test=random",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=junk_retire"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wla_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/wla_simd.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
