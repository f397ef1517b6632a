{
  "top": "pbch_decoder",
  "files": [
    "rtl/pbch_pkg.sv",
    "rtl/pbch_icg.sv",
    "rtl/pbch_tie_low.sv",
    "rtl/pbch_bit_sync.sv",
    "rtl/pbch_reset_sync.sv",
    "rtl/pbch_regfile_128x64.sv",
    "rtl/pbch_sram_256x64.sv",
    "rtl/pbch_sram_128x64.sv",
    "rtl/pbch_input.sv",
    "rtl/pbch_mask.sv",
    "rtl/pbch_combiner.sv",
    "rtl/pbch_dec_llr_unit.sv",
    "rtl/pbch_dec_select.sv",
    "rtl/pbch_dec_stages.sv",
    "rtl/pbch_dec_sum_mask.sv",
    "rtl/pbch_dec_crc.sv",
    "rtl/pbch_list_decoder.sv",
    "rtl/pbch_results.sv",
    "rtl/pbch_regs_port.sv",
    "rtl/pbch_regs.sv",
    "rtl/pbch_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pbch_decoder_tb",
    "files": [
      "tb/pbch_decoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=orderings +phase=9.3",
      "+test=combine +stall=1 +phase=3.7",
      "+test=contexts +phase=0",
      "+test=periods +stall=1 +phase=6.1",
      "+test=flags +phase=8.85",
      "+test=missed +stall=1 +phase=1.9",
      "+test=saturate +phase=4.45",
      "+test=workload",
      "+test=idle",
      "+test=core_reset +phase=2.35",
      "+test=reg_reset +phase=5.55",
      "+test=basic +backlog=1 +stall=1 +phase=7.15 +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/block.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decode_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 38.211",
      "3GPP TS 38.212"
    ]
  }
}
