{
  "top": "valga_acq",
  "files": [
    "rtl/valga_sync.sv",
    "rtl/valga_reset_sync.sv",
    "rtl/valga_clock_gate.sv",
    "rtl/valga_sram_32x512.sv",
    "rtl/valga_sram_8x1024.sv",
    "rtl/valga_sram_32x256.sv",
    "rtl/valga_prefix_adder.sv",
    "rtl/valga_greater.sv",
    "rtl/valga_slot_match.sv",
    "rtl/valga_regs.sv",
    "rtl/valga_seq.sv",
    "rtl/valga_capture.sv",
    "rtl/valga_wipeoff.sv",
    "rtl/valga_fft_counter.sv",
    "rtl/valga_fft_ring_address.sv",
    "rtl/valga_fft_delay_line.sv",
    "rtl/valga_fft_bf1.sv",
    "rtl/valga_fft_bf2.sv",
    "rtl/valga_fft_booth.sv",
    "rtl/valga_fft_csa_tree.sv",
    "rtl/valga_fft_twiddle_rom.sv",
    "rtl/valga_fft_twiddle_table.sv",
    "rtl/valga_fft_twiddle.sv",
    "rtl/valga_fft.sv",
    "rtl/valga_accum.sv",
    "rtl/valga_peak.sv",
    "rtl/valga_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.207,
      "target_ns": 12.207
    },
    {
      "port": "host_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "valga_acq_tb",
    "files": [
      "tb/valga_model_pkg.sv",
      "tb/valga_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cases +cases=strong:image +sink=ready",
      "+test=cases +cases=overlap:bankedge +sink=toggle",
      "+test=cases +cases=wrap:second:noise +sink=random +seed=3",
      "+test=capture +sink=follow +seed=2",
      "+test=registers +sink=random +seed=9",
      "+test=reset_core +seed=4",
      "+test=reset_host +seed=5",
      "+test=reset_sweep +seed=6",
      "+test=random_reset +seed=7",
      "+test=random_reset +seed=8 +rounds=4"
    ],
    "seconds": 40
  },
  "spec": "doc/interface.rst",
  "model": "model/valga_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/valga_acq.func.sdc",
      "constraints/valga_acq.scan.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
