STIL 1.0;

Header {
  Title "Gien-PRS scan chains and test access port";
  Source "tests/cases/stil_bad.v";
  Source "tests/cases/stil_bad_chains.tsv";
  Ann {* Written by scripts/write_stil.py from stil_bad.v and stil_bad_chains.tsv, then four faults planted by hand for make stil_catches: cells 1 and 2 of chain_0 swapped, the mark of cell 3 of chain_0 dropped, ScanLength 5 on chain_1, and cell 2 of chain_1 renamed to one that the netlist lacks *}
}

Signals {
  core_clk In;
  core_rst_n In;
  ring_clk In;
  ring_rst_n In;
  scan_en In;
  scan_mode In;
  tap_tck In;
  tap_tdi In;
  tap_tdo Out;
  tap_tms In;
  "scan_in[0]" In { ScanIn; }
  "scan_in[1]" In { ScanIn; }
  "scan_out[0]" Out { ScanOut; }
  "scan_out[1]" Out { ScanOut; }
}

SignalGroups {
  all_inputs = 'core_clk + core_rst_n + ring_clk + ring_rst_n + scan_en + scan_mode + tap_tck + tap_tdi + tap_tms + "scan_in[0]" + "scan_in[1]"';
  all_outputs = 'tap_tdo + "scan_out[0]" + "scan_out[1]"';
  data_inputs = 'core_rst_n + ring_rst_n + scan_en + scan_mode + tap_tdi + tap_tms + "scan_in[0]" + "scan_in[1]"';
  shift_clocks = 'core_clk + ring_clk';
  scan_inputs = '"scan_in[0]" + "scan_in[1]"';
  scan_outputs = '"scan_out[0]" + "scan_out[1]"';
  tap_pins = 'tap_tck + tap_tms + tap_tdi + tap_tdo';
}

Timing {
  Ann {* shift: both clocks in phase at the shift constraints' period, inputs at the start of the cycle, outputs strobed before the rising edge *}
  WaveformTable shift {
    Period '10ns';
    Waveforms {
      data_inputs { 01 { '0ns' D/U; } }
      shift_clocks { 0 { '0ns' D; } P { '0ns' D; '5ns' U; } }
      tap_tck { 0 { '0ns' D; } }
      all_outputs { LHX { '4ns' L/H/X; } }
    }
  }
  Ann {* capture: launch and capture pulses one functional period apart on one clock, the other held low *}
  WaveformTable capture {
    Period '10ns';
    Waveforms {
      data_inputs { 01 { '0ns' D/U; } }
      core_clk { 0 { '0ns' D; } C { '0ns' D; '5ns' U; '5.417ns' D; '5.833ns' U; '6.25ns' D; } }
      ring_clk { 0 { '0ns' D; } C { '0ns' D; '1ns' U; '3ns' D; '5ns' U; '7ns' D; } }
      tap_tck { 0 { '0ns' D; } }
      all_outputs { LHX { '4ns' L/H/X; } }
    }
  }
  Ann {* tap: one TCK cycle, with 24 core_clk and 5 ring_clk pulses in it; TMS and TDI change at the falling edge of TCK and TDO is strobed in the high phase *}
  WaveformTable tap {
    Period '20ns';
    Waveforms {
      data_inputs { 01 { '0ns' D/U; } }
      core_clk { 0 { '0ns' D; } R { '0ns' D; '0.417ns' U; '0.833ns' D; '1.25ns' U; '1.667ns' D; '2.083ns' U; '2.5ns' D; '2.917ns' U; '3.333ns' D; '3.75ns' U; '4.167ns' D; '4.583ns' U; '5ns' D; '5.417ns' U; '5.833ns' D; '6.25ns' U; '6.667ns' D; '7.083ns' U; '7.5ns' D; '7.917ns' U; '8.333ns' D; '8.75ns' U; '9.167ns' D; '9.583ns' U; '10ns' D; '10.417ns' U; '10.833ns' D; '11.25ns' U; '11.667ns' D; '12.083ns' U; '12.5ns' D; '12.917ns' U; '13.333ns' D; '13.75ns' U; '14.167ns' D; '14.583ns' U; '15ns' D; '15.417ns' U; '15.833ns' D; '16.25ns' U; '16.667ns' D; '17.083ns' U; '17.5ns' D; '17.917ns' U; '18.333ns' D; '18.75ns' U; '19.167ns' D; '19.583ns' U; } }
      ring_clk { 0 { '0ns' D; } R { '0ns' D; '2ns' U; '4ns' D; '6ns' U; '8ns' D; '10ns' U; '12ns' D; '14ns' U; '16ns' D; '18ns' U; } }
      tap_tck { 0 { '0ns' D; } P { '0ns' D; '10ns' U; } }
      all_outputs { LHX { '15ns' L/H/X; } }
    }
  }
}

Ann {* ScanCells run from scan_in to scan_out. A cell marked ! holds the inverse of the cell before it, since an SDFH cell has only QN. ScanInversion is the parity from scan_in to scan_out, the last QN included. Lockup latches add no cycle and are listed in annotations. *}
ScanStructures {
  ScanChain chain_0 {
    ScanLength 4;
    ScanIn "scan_in[0]";
    ScanOut "scan_out[0]";
    ScanInversion 0;
    ScanMasterClock core_clk;
    ScanCells
      "u_a.q[0]$_DFF_P_"
      ! "u_a.q[2]$_DFF_P_"
      ! "u_a.q[1]$_DFF_P_"
      "u_a.q[3]$_DFF_P_"
    ;
  }
  ScanChain chain_1 {
    ScanLength 5;
    ScanIn "scan_in[1]";
    ScanOut "scan_out[1]";
    ScanInversion 1;
    ScanMasterClock core_clk ring_clk;
    Ann {* lockup latch scan_lockup_1_2 on core_clk after cell 1 *}
    ScanCells
      "u_b.c[0]$_DFF_P_"
      ! "u_b.c[1]$_DFF_P_"
      ! "u_b.r[7]$_DFF_P_"
      "u_b.r[1]$_DFF_P_"
    ;
  }
}

Procedures {
  load_unload {
    W shift;
    Ann {* scan_en rises a whole shift cycle before the first shift pulse *}
    V { scan_en = 1; shift_clocks = 00; scan_inputs = \r2 0; scan_outputs = \r2 X; }
    Shift { V { scan_inputs = \r2 #; scan_outputs = \r2 #; shift_clocks = PP; } }
  }
  capture_core {
    W capture;
    Ann {* scan_en falls a whole shift cycle before the launch pulse; scan_out is 0 while it is low *}
    V { scan_en = 0; shift_clocks = 00; scan_inputs = \r2 0; scan_outputs = \r2 X; }
    V { core_clk = C; ring_clk = 0; scan_outputs = \r2 L; }
  }
  capture_ring {
    W capture;
    Ann {* scan_en falls a whole shift cycle before the launch pulse; scan_out is 0 while it is low *}
    V { scan_en = 0; shift_clocks = 00; scan_inputs = \r2 0; scan_outputs = \r2 X; }
    V { ring_clk = C; core_clk = 0; scan_outputs = \r2 L; }
  }
}

MacroDefs {
  test_setup {
    Ann {* From functional operation with the tables loaded: stop the clocks, reset the TAP so that its BIST start output is 0, then raise scan_mode, which blocks every table write *}
    W tap;
    V { core_rst_n = 1; ring_rst_n = 1; scan_mode = 0; scan_en = 0; scan_inputs = \r2 0; shift_clocks = 00; tap_pins = 010X; scan_outputs = \r2 X; }
    V { tap_pins = P10X; }
    V { tap_pins = P10X; }
    V { tap_pins = P10X; }
    V { tap_pins = P10X; }
    V { tap_pins = P10X; }
    V { tap_pins = 010L; }
    W shift;
    V { scan_mode = 1; shift_clocks = 00; tap_pins = 010X; }
  }
  scan_exit {
    Ann {* Hold both resets through two pulses while scan_mode is still 1, so that the synchronizers hold the reset when scan_mode falls, then release them *}
    W shift;
    V { scan_en = 0; shift_clocks = 00; core_rst_n = 0; ring_rst_n = 0; scan_outputs = \r2 X; }
    V { shift_clocks = PP; }
    V { shift_clocks = PP; }
    V { shift_clocks = 00; scan_mode = 0; }
    V { core_rst_n = 1; ring_rst_n = 1; }
  }
  tap_reset {
    Ann {* Five TCK cycles with TMS high reach Test-Logic-Reset from any state, then Run-Test/Idle *}
    W tap;
    V { tap_pins = P10X; }
    V { tap_pins = P10X; }
    V { tap_pins = P10X; }
    V { tap_pins = P10X; }
    V { tap_pins = P10X; }
    V { tap_pins = P00L; }
  }
  tap_idcode {
    Ann {* From Run-Test/Idle: IDCODE (0001), then 32 bits of data register, 0x16A50001 least significant bit first *}
    W tap;
    V { tap_pins = P10L; }
    V { tap_pins = P10L; }
    V { tap_pins = P00L; }
    V { tap_pins = P00L; }
    V { tap_pins = P01H; }
    V { tap_pins = P00L; }
    V { tap_pins = P00L; }
    V { tap_pins = P10L; }
    V { tap_pins = P10L; }
    V { tap_pins = P00L; }
    V { tap_pins = P10L; }
    V { tap_pins = P00L; }
    V { tap_pins = P00L; }
    V { tap_pins = P00H; }
    V { tap_pins = P00L; }
    V { tap_pins = P00L; }
    V { tap_pins = P00L; }
    V { tap_pins = P00L; }
    V { tap_pins = P00L; }
    V { tap_pins = P00L; }
    V { tap_pins = P00L; }
    V { tap_pins = P00L; }
    V { tap_pins = P00L; }
    V { tap_pins = P00L; }
    V { tap_pins = P00L; }
    V { tap_pins = P00L; }
    V { tap_pins = P00L; }
    V { tap_pins = P00L; }
    V { tap_pins = P00L; }
    V { tap_pins = P00H; }
    V { tap_pins = P00L; }
    V { tap_pins = P00H; }
    V { tap_pins = P00L; }
    V { tap_pins = P00L; }
    V { tap_pins = P00H; }
    V { tap_pins = P00L; }
    V { tap_pins = P00H; }
    V { tap_pins = P00L; }
    V { tap_pins = P00H; }
    V { tap_pins = P00H; }
    V { tap_pins = P00L; }
    V { tap_pins = P00H; }
    V { tap_pins = P00L; }
    V { tap_pins = P00L; }
    V { tap_pins = P10L; }
    V { tap_pins = P10L; }
    V { tap_pins = P00L; }
  }
  tap_mbist_start {
    Ann {* From Run-Test/Idle: MBIST_START (0100), then 0xC3A55A3C; the start leaves in Update-DR *}
    W tap;
    V { tap_pins = P10L; }
    V { tap_pins = P10L; }
    V { tap_pins = P00L; }
    V { tap_pins = P00L; }
    V { tap_pins = P00H; }
    V { tap_pins = P00L; }
    V { tap_pins = P01L; }
    V { tap_pins = P10L; }
    V { tap_pins = P10L; }
    V { tap_pins = P00L; }
    V { tap_pins = P10L; }
    V { tap_pins = P00L; }
    V { tap_pins = P00L; }
    V { tap_pins = P00L; }
    V { tap_pins = P00L; }
    V { tap_pins = P01L; }
    V { tap_pins = P01L; }
    V { tap_pins = P01L; }
    V { tap_pins = P01L; }
    V { tap_pins = P00L; }
    V { tap_pins = P00L; }
    V { tap_pins = P00L; }
    V { tap_pins = P01L; }
    V { tap_pins = P00L; }
    V { tap_pins = P01L; }
    V { tap_pins = P01L; }
    V { tap_pins = P00L; }
    V { tap_pins = P01L; }
    V { tap_pins = P00L; }
    V { tap_pins = P01L; }
    V { tap_pins = P00L; }
    V { tap_pins = P01L; }
    V { tap_pins = P00L; }
    V { tap_pins = P00L; }
    V { tap_pins = P01L; }
    V { tap_pins = P00L; }
    V { tap_pins = P01L; }
    V { tap_pins = P01L; }
    V { tap_pins = P01L; }
    V { tap_pins = P00L; }
    V { tap_pins = P00L; }
    V { tap_pins = P00L; }
    V { tap_pins = P00L; }
    V { tap_pins = P01L; }
    V { tap_pins = P11L; }
    V { tap_pins = P10L; }
    V { tap_pins = P00L; }
  }
  tap_mbist_status {
    Ann {* From Run-Test/Idle: MBIST_STATUS (0101), then 16 status bits; 0x0006 is done and pass *}
    W tap;
    V { tap_pins = P10L; }
    V { tap_pins = P10L; }
    V { tap_pins = P00L; }
    V { tap_pins = P00L; }
    V { tap_pins = P01H; }
    V { tap_pins = P00L; }
    V { tap_pins = P01L; }
    V { tap_pins = P10L; }
    V { tap_pins = P10L; }
    V { tap_pins = P00L; }
    V { tap_pins = P10L; }
    V { tap_pins = P00L; }
    V { tap_pins = P00L; }
    V { tap_pins = P00L; }
    V { tap_pins = P00H; }
    V { tap_pins = P00H; }
    V { tap_pins = P00L; }
    V { tap_pins = P00L; }
    V { tap_pins = P00L; }
    V { tap_pins = P00L; }
    V { tap_pins = P00L; }
    V { tap_pins = P00L; }
    V { tap_pins = P00L; }
    V { tap_pins = P00L; }
    V { tap_pins = P00L; }
    V { tap_pins = P00L; }
    V { tap_pins = P00L; }
    V { tap_pins = P00L; }
    V { tap_pins = P10L; }
    V { tap_pins = P10L; }
    V { tap_pins = P00L; }
  }
}

PatternBurst tap_bist_burst { PatList { tap_bist; } }

PatternExec { PatternBurst tap_bist_burst; }

Pattern tap_bist {
  W tap;
  Ann {* Power-up: both resets low with the clocks running, the TAP reset while the core is still in reset, then the core reset released. The ring stays in reset. *}
  V { core_rst_n = 0; ring_rst_n = 0; scan_mode = 0; scan_en = 0; scan_inputs = \r2 0; shift_clocks = RR; tap_pins = 010X; scan_outputs = \r2 X; }
  Loop 2 { V { } }
  Macro tap_reset;
  V { core_rst_n = 1; tap_pins = 000L; }
  V { tap_pins = 000L; }
  Macro tap_idcode;
  Macro tap_mbist_start;
  Ann {* 3 core cycles to take the start, 2560 March C- operations on 256 words and 8 of drain, at 833.3 ps, then 10 TCK cycles for the status handshake: 118 TCK cycles *}
  Loop 118 { V { tap_pins = P00L; } }
  Macro tap_mbist_status;
}
