{
  "top": "bier_engine",
  "files": [
    "rtl/bier_pkg.sv",
    "rtl/lib/bier_clock_gate.sv",
    "rtl/lib/bier_reset_sync.sv",
    "rtl/lib/bier_sram_map.sv",
    "rtl/lib/bier_sram_mask.sv",
    "rtl/lib/bier_sram_port.sv",
    "rtl/lib/bier_sync.sv",
    "rtl/engine/bier_bist.sv",
    "rtl/engine/bier_engine.sv",
    "rtl/engine/bier_find_first.sv",
    "rtl/engine/bier_header_queue.sv",
    "rtl/engine/bier_intake.sv",
    "rtl/engine/bier_loop.sv",
    "rtl/engine/bier_pulse_counter.sv",
    "rtl/engine/bier_replica_queue.sv",
    "rtl/engine/bier_table_write.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bier_fwd_tb",
    "files": [
      "rtl/top/bier_apb_core.sv",
      "rtl/top/bier_apb_slave.sv",
      "rtl/top/bier_bist_control.sv",
      "rtl/top/bier_broadcast_stage.sv",
      "rtl/top/bier_dispatch.sv",
      "rtl/top/bier_east_port.sv",
      "rtl/top/bier_event_counter.sv",
      "rtl/top/bier_fwd.sv",
      "rtl/top/bier_hash.sv",
      "rtl/top/bier_header_stage.sv",
      "rtl/top/bier_registers.sv",
      "rtl/top/bier_west_port.sv",
      "tb/bier_tb_pkg.sv",
      "tb/bier_fwd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload,random +pclk_ns=1",
      "+test=latency +case=latency",
      "+test=mbist +case=basic",
      "+test=mbist +case=basic +bist_fault=u_engine_3.u_mask_high.u_macro +bist_fault_addr=77 +bist_fault_bit=5",
      "+test=backpressure +case=workload +pclk_ns=1",
      "+test=fairness +case=flows +pclk_ns=1",
      "+test=core_reset +case=workload",
      "+test=apb_reset +case=workload +pclk_ns=1",
      "+test=tables +case=workload +pclk_ns=1",
      "+test=bist_traffic +case=workload +pclk_ns=1",
      "+test=directed +pclk_ns=1",
      "+test=stress +case=stress +pclk_ns=1 +seed=1"
    ],
    "instance": "dut.u_engine_0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/forwarder.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bier_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_replicas_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}