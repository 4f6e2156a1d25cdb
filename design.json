{
  "top": "sooke_fgd",
  "files": [
    "rtl/fir_coefficients_pkg.sv",
    "rtl/adapter_registers.sv",
    "rtl/afe_input.sv",
    "rtl/ahb_slave.sv",
    "rtl/bitstream_align.sv",
    "rtl/cfg_master.sv",
    "rtl/channel_group.sv",
    "rtl/cic_decimator.sv",
    "rtl/clock_gate.sv",
    "rtl/demodulator.sv",
    "rtl/fir_bank.sv",
    "rtl/fir_column.sv",
    "rtl/fir_engine.sv",
    "rtl/fir_mac_lane.sv",
    "rtl/fir_results.sv",
    "rtl/fir_schedule.sv",
    "rtl/fir_sram.sv",
    "rtl/frame_registers.sv",
    "rtl/gain_adapter.sv",
    "rtl/gradient_former.sv",
    "rtl/group_registers.sv",
    "rtl/nulling_loop.sv",
    "rtl/phase_broadcast.sv",
    "rtl/phase_generator.sv",
    "rtl/phase_registers.sv",
    "rtl/rail_sender.sv",
    "rtl/register_bridge.sv",
    "rtl/register_stage.sv",
    "rtl/reset_sync.sv",
    "rtl/sine_table.sv",
    "rtl/sooke_fgd.sv",
    "rtl/stream_output.sv",
    "rtl/stream_registers.sv",
    "rtl/sync_2ff.sv",
    "rtl/trim_registers.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "hclk",
      "period_ns": 24.0,
      "target_ns": 24.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sooke_fgd_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/ahb_master.sv",
      "tb/stream_receiver.sv",
      "tb/vector_player.sv",
      "tb/sooke_fgd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+run=workload",
      "+run=alignment",
      "+run=saturation",
      "+run=gradient",
      "+run=adapter8",
      "+run=adapter16",
      "+run=stuck",
      "+run=stalls +seed=3",
      "+run=resets +verilator+rand+reset+2 +verilator+seed+11",
      "+run=reset_sweep +verilator+rand+reset+2 +verilator+seed+7",
      "+run=registers +verilator+rand+reset+2 +verilator+seed+13",
      "+run=loop +seed=5"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sooke_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "channel_group"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/sooke_fgd/setup.tcl",
    "sdc": [
      "constraints/sooke_fgd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
