{
  "top": "demap_top",
  "files": [
    "rtl/demap_codebook_pkg.sv",
    "rtl/demap_pkg.sv",
    "rtl/lib/buffer_ram.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/revision_ties.sv",
    "rtl/slice/codeword_decoder.sv",
    "rtl/slice/demap_slice.sv",
    "rtl/slice/merge_level.sv",
    "rtl/slice/parse_carry.sv",
    "rtl/slice/payload_compactor.sv",
    "rtl/slice/read_port.sv",
    "rtl/slice/reassembly_buffer.sv",
    "rtl/slice/sign_extractor.sv",
    "rtl/slice/slice_datapath.sv",
    "rtl/slice/slice_status.sv",
    "rtl/slice/start_resolver.sv",
    "rtl/slice/symbol_window.sv",
    "rtl/slice/word_packer.sv",
    "rtl/top/alarm_outputs.sv",
    "rtl/top/axi_lite_slave.sv",
    "rtl/top/demap_top.sv",
    "rtl/top/frame_aligner.sv",
    "rtl/top/gearbox.sv",
    "rtl/top/register_block.sv",
    "rtl/top/reset_pipeline.sv",
    "rtl/top/slice_distribution.sv",
    "rtl/top/status_counters.sv",
    "rtl/top/symbol_input.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.912,
      "target_ns": 0.912
    },
    {
      "port": "axi_aclk",
      "period_ns": 1.824,
      "target_ns": 1.824
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "demap_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/ICGx2_ASAP7_75t_L.sv",
      "tb/models/TIEHIx1_ASAP7_75t_L.sv",
      "tb/models/TIELOx1_ASAP7_75t_L.sv",
      "tb/tb_pkg.sv",
      "tb/axi_lite_master.sv",
      "tb/demap_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=gaps",
      "+test=worst_rate",
      "+test=overflow",
      "+test=parse_errors",
      "+test=relock",
      "+test=registers",
      "+test=model_case",
      "+test=codebooks"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/psdm_model.py",
  "macros": [
    "fakeram_256x64",
    "demap_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/demap_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
