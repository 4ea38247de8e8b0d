{
  "top": "twm_top",
  "files": [
    "rtl/macros/fakeram_256x64.v",
    "rtl/macros/fakeregfile_128x64.v",
    "rtl/twm_sync.v",
    "rtl/twm_reset_sync.v",
    "rtl/twm_clock_gate.v",
    "rtl/twm_sram_1r1w_128x64.v",
    "rtl/twm_sram_1p_256x64.v",
    "rtl/twm_ahb.v",
    "rtl/twm_cal_bound.v",
    "rtl/twm_cal_free.v",
    "rtl/twm_cal_queue.v",
    "rtl/twm_cal_search.v",
    "rtl/twm_calendar.v",
    "rtl/twm_event_counter.v",
    "rtl/twm_ingress.v",
    "rtl/twm_meter.v",
    "rtl/twm_meter_refill.v",
    "rtl/twm_meter_wait.v",
    "rtl/twm_park.v",
    "rtl/twm_passthru.v",
    "rtl/twm_regs.v",
    "rtl/twm_release.v",
    "rtl/twm_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "twm_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_R.v",
      "tb/twm_model.sv",
      "tb/twm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=tick_edge",
      "+test=round_robin",
      "+test=horizon +ts_start=0",
      "+test=ready_toggle",
      "+test=ts_halves",
      "+test=resets",
      "+test=config",
      "+test=park_full",
      "+test=page_change",
      "+test=refresh_overdue",
      "+test=model_cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/twm_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
