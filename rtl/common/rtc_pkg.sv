package rtc_pkg;

  // contexts per multiplexer, 6 to 12, set from the first synthesis
`ifdef RTC_CONTEXTS
  localparam int CONTEXTS = `RTC_CONTEXTS;
`else
  localparam int CONTEXTS = 12;
`endif

  // context pairs on the write port
  localparam int PAIRS = (CONTEXTS + 1) / 2;

  // pointer value that selects no context
  localparam logic [3:0] NO_CONTEXT = 4'd15;

endpackage
