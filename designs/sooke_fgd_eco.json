{
  "top": "sooke_fgd",
  "files": [
    "build/sooke_fgd_eco/rtl/fir_coefficients_pkg.sv",
    "build/sooke_fgd_eco/rtl/adapter_registers.sv",
    "build/sooke_fgd_eco/rtl/afe_input.sv",
    "build/sooke_fgd_eco/rtl/ahb_slave.sv",
    "build/sooke_fgd_eco/rtl/bitstream_align.sv",
    "build/sooke_fgd_eco/rtl/cfg_master.sv",
    "build/sooke_fgd_eco/rtl/channel_group.sv",
    "build/sooke_fgd_eco/rtl/cic_decimator.sv",
    "build/sooke_fgd_eco/rtl/clock_gate.sv",
    "build/sooke_fgd_eco/rtl/demodulator.sv",
    "build/sooke_fgd_eco/rtl/fir_bank.sv",
    "build/sooke_fgd_eco/rtl/fir_column.sv",
    "build/sooke_fgd_eco/rtl/fir_engine.sv",
    "build/sooke_fgd_eco/rtl/fir_mac_lane.sv",
    "build/sooke_fgd_eco/rtl/fir_results.sv",
    "build/sooke_fgd_eco/rtl/fir_schedule.sv",
    "build/sooke_fgd_eco/rtl/fir_sram.sv",
    "build/sooke_fgd_eco/rtl/frame_registers.sv",
    "build/sooke_fgd_eco/rtl/gain_adapter.sv",
    "build/sooke_fgd_eco/rtl/gradient_former.sv",
    "build/sooke_fgd_eco/rtl/group_registers.sv",
    "build/sooke_fgd_eco/rtl/nulling_loop.sv",
    "build/sooke_fgd_eco/rtl/phase_broadcast.sv",
    "build/sooke_fgd_eco/rtl/phase_generator.sv",
    "build/sooke_fgd_eco/rtl/phase_registers.sv",
    "build/sooke_fgd_eco/rtl/rail_sender.sv",
    "build/sooke_fgd_eco/rtl/register_bridge.sv",
    "build/sooke_fgd_eco/rtl/register_stage.sv",
    "build/sooke_fgd_eco/rtl/reset_sync.sv",
    "build/sooke_fgd_eco/rtl/sine_table.sv",
    "build/sooke_fgd_eco/rtl/sooke_fgd.sv",
    "build/sooke_fgd_eco/rtl/stream_output.sv",
    "build/sooke_fgd_eco/rtl/stream_registers.sv",
    "build/sooke_fgd_eco/rtl/sync_2ff.sv",
    "build/sooke_fgd_eco/rtl/trim_registers.sv"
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
