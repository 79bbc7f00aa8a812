{
  "top": "dravite_vqe",
  "files": [
    "rtl/vqe_reset_sync.sv",
    "rtl/vqe_clock_gate.sv",
    "rtl/vqe_metal_revision.sv",
    "rtl/vqe_sram_256x128.sv",
    "rtl/vqe_sram_64x256.sv",
    "rtl/vqe_sram_256x64.sv",
    "rtl/vqe_sram_128x64.sv",
    "rtl/vqe_divider.sv",
    "rtl/vqe_input_register.sv",
    "rtl/vqe_window_buffer.sv",
    "rtl/vqe_aligner.sv",
    "rtl/vqe_sad_lane.sv",
    "rtl/vqe_best_match.sv",
    "rtl/vqe_block_buffer.sv",
    "rtl/vqe_structural_error.sv",
    "rtl/vqe_weighting.sv",
    "rtl/vqe_pooling.sv",
    "rtl/vqe_frame_stats.sv",
    "rtl/vqe_scheduler.sv",
    "rtl/vqe_record_out.sv",
    "rtl/vqe_axil_regs.sv",
    "rtl/dravite_vqe.sv"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.9091, "target_ns": 0.9091},
    {"port": "ctrl_clk", "period_ns": 1.8182, "target_ns": 1.8182}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ctrl_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "vqe_tb",
    "files": ["tb/vqe_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=idle", "+test=stalls +seed=1", "+test=stalls +seed=2",
                 "+test=small", "+test=core_reset", "+test=ctrl_reset", "+test=ctrl_replay",
                 "+test=axil", "+test=midwrite", "+test=errors"]
  },
  "spec": "doc/plan.rst",
  "model": "model/vqe_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x256", "fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_block", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
