{
  "top": "packet_buffer",
  "files": [
    "rtl/pb_pkg.sv",
    "rtl/pb_aligner.sv",
    "rtl/pb_allocator.sv",
    "rtl/pb_apb_bridge.sv",
    "rtl/pb_clock_gate.sv",
    "rtl/pb_data_bank.sv",
    "rtl/pb_data_column.sv",
    "rtl/pb_data_ram.sv",
    "rtl/pb_dequeue_port.sv",
    "rtl/pb_first_set.sv",
    "rtl/pb_free_queue.sv",
    "rtl/pb_head_loop.sv",
    "rtl/pb_ingress_port.sv",
    "rtl/pb_link_memory.sv",
    "rtl/pb_link_ram.sv",
    "rtl/pb_packer.sv",
    "rtl/pb_placement.sv",
    "rtl/pb_queue_manager.sv",
    "rtl/pb_read_column.sv",
    "rtl/pb_registers.sv",
    "rtl/pb_report_fifo.sv",
    "rtl/pb_reset_sync.sv",
    "rtl/pb_rotator.sv",
    "rtl/pb_state_ram.sv",
    "rtl/pb_store.sv",
    "rtl/pb_sync.sv",
    "rtl/pb_tail_lookup.sv",
    "rtl/pb_unpacker.sv",
    "rtl/pb_unpacker_fifo.sv",
    "rtl/packet_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "packet_buffer_tb",
    "files": [
      "tb/pb_reference_pkg.sv",
      "tb/pb_bench_pkg.sv",
      "tb/packet_buffer_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=back_to_back",
      "+test=reuse",
      "+test=stalls",
      "+test=limits",
      "+test=malformed",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers",
      "+test=refused_reads",
      "+test=allocation"
    ],
    "timescale": "1ps/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/pb_reference_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}