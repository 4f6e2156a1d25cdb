{
  "top": "channel_group",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sine_table.sv",
    "rtl/bitstream_align.sv",
    "rtl/demodulator.sv",
    "rtl/cic_decimator.sv",
    "rtl/nulling_loop.sv",
    "rtl/group_registers.sv",
    "rtl/rail_sender.sv",
    "rtl/channel_group.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sooke_fgd_tb",
    "files": [
      "rtl/fir_coefficients_pkg.sv",
      "rtl/adapter_registers.sv",
      "rtl/afe_input.sv",
      "rtl/ahb_slave.sv",
      "rtl/cfg_master.sv",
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
      "rtl/phase_broadcast.sv",
      "rtl/phase_generator.sv",
      "rtl/phase_registers.sv",
      "rtl/register_bridge.sv",
      "rtl/register_stage.sv",
      "rtl/sooke_fgd.sv",
      "rtl/stream_output.sv",
      "rtl/stream_registers.sv",
      "rtl/trim_registers.sv",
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
    "instance": "dut.u_group0",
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
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/channel_group/setup.tcl",
    "sdc": [
      "constraints/channel_group_func.sdc"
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
