{
  "top": "peu",
  "files": [
    "rtl/peu_pkg.sv",
    "rtl/peu.sv",
    "rtl/peu_accumulator.sv",
    "rtl/peu_adder.sv",
    "rtl/peu_basis_sequencer.sv",
    "rtl/peu_bist_sequencer.sv",
    "rtl/peu_clock_gate.sv",
    "rtl/peu_clock_mux.sv",
    "rtl/peu_collection.sv",
    "rtl/peu_compressor.sv",
    "rtl/peu_decoder.sv",
    "rtl/peu_distribution.sv",
    "rtl/peu_fold.sv",
    "rtl/peu_mac.sv",
    "rtl/peu_march.sv",
    "rtl/peu_mem_collar.sv",
    "rtl/peu_mulred.sv",
    "rtl/peu_operand_buffer.sv",
    "rtl/peu_parity_check.sv",
    "rtl/peu_parity_generate.sv",
    "rtl/peu_partition_link.sv",
    "rtl/peu_reset_sync.sv",
    "rtl/peu_reset.sv",
    "rtl/peu_result_buffer.sv",
    "rtl/peu_result_fifo.sv",
    "rtl/peu_scan_async_flop.sv",
    "rtl/peu_scheduler.sv",
    "rtl/peu_skid_buffer.sv",
    "rtl/peu_slice.sv",
    "rtl/peu_slice_config.sv",
    "rtl/peu_stream_input.sv",
    "rtl/peu_stream_output.sv",
    "rtl/peu_sync.sv",
    "rtl/peu_tap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "peu_tb",
    "files": [
      "tb/peu_tb_pkg.sv",
      "tb/peu_tb_models.sv",
      "tb/peu_tb_tap.sv",
      "tb/peu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=evaluate",
      "+test=two_jobs",
      "+test=misorder",
      "+test=stalls",
      "+test=completions",
      "+test=resets",
      "+test=reset_sweep +fault_mem=u_mem.g_ram.u_ram +fault_bit=9 +fault_kind=stuck1",
      "+test=bist",
      "+test=parity",
      "+test=tap",
      "+test=faults +fault_mem=u_slice3.g_bank[5] +fault_bit=9 +fault_kind=stuck1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/peu_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "peu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/peu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
