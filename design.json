{
  "top": "aldan_scp",
  "files": [
    "rtl/aldan_pkg.sv",
    "rtl/aldan_scp.sv",
    "rtl/clock_buffer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/dac_output.sv",
    "rtl/delay_tracker.sv",
    "rtl/elastic_buffer.sv",
    "rtl/equalizer.sv",
    "rtl/gain_schedule.sv",
    "rtl/lane_unit.sv",
    "rtl/lms_trim.sv",
    "rtl/notch_filter.sv",
    "rtl/notch_taps.sv",
    "rtl/prbs_checker.sv",
    "rtl/register_port.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1024x8.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/sync_cell.sv",
    "rtl/tank_combiner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "lane_clk0",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "lane_clk1",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "lane_clk2",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "lane_clk3",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aldan_scp_tb",
    "files": [
      "tb/aldan_tb_pkg.sv",
      "tb/aldan_scp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency +then=dac_resets",
      "+test=resets",
      "+test=regs +then=dac_clip",
      "+test=prbs",
      "+test=lane_valid",
      "+test=capture",
      "+test=notch_delay_history",
      "+test=notch_delay_random",
      "+test=trims +then=dac_format",
      "+test=eq_lms",
      "+test=gain_tracker"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/aldan_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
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
