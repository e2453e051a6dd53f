{
  "top": "bluster_vpu",
  "files": [
    "rtl/vpu_pkg.sv",
    "rtl/bluster_vpu.sv",
    "rtl/vpu_axi_fifo.sv",
    "rtl/vpu_axi_mgr.sv",
    "rtl/vpu_axil_regs.sv",
    "rtl/vpu_clock_gate.sv",
    "rtl/vpu_cmd_queue.sv",
    "rtl/vpu_cmdq_ram.sv",
    "rtl/vpu_dma.sv",
    "rtl/vpu_dot_acc.sv",
    "rtl/vpu_lane_alu.sv",
    "rtl/vpu_mul.sv",
    "rtl/vpu_mul_csa.sv",
    "rtl/vpu_mul_pair.sv",
    "rtl/vpu_rotator.sv",
    "rtl/vpu_rsp_buf.sv",
    "rtl/vpu_seq.sv",
    "rtl/vpu_seq_hazard.sv",
    "rtl/vpu_seq_slots.sv",
    "rtl/vpu_slice.sv",
    "rtl/vpu_spine.sv",
    "rtl/vpu_spm_ram.sv",
    "rtl/vpu_stage_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "m_axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tb_bluster_vpu",
    "files": [
      "model/vpu_model.sv",
      "tb/vpu_l2_model.sv",
      "tb/vpu_axil_manager.sv",
      "tb/tb_bluster_vpu.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=alu",
      "+test=dot",
      "+test=order",
      "+test=dma",
      "+test=response",
      "+test=reset_core",
      "+test=reset_ctrl",
      "+test=reset_both",
      "+test=workload",
      "+test=refused_write",
      "+test=refused_reset",
      "+test=link_reset +verilator+rand+reset+1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vpu_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_64x256",
    "vpu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bluster_vpu/setup.tcl",
    "sdc": [
      "constraints/bluster_vpu.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stream_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Reliable, Time-Predictable Heterogeneous SoC for AI-Enhanced Mixed-Criticality Edge Applications"
    ]
  }
}
