// The benches give the regulator's answer in steps, one a cycle. A model that takes it in ns
// counts it at its period_ps less two edges, so it is given a period of 1 ns and two ns more.
task automatic regulator_steps(int on_steps, int off_steps);
`ifdef REGULATOR_IN_NS
  regulator.period_ps = 1000;
  regulator.on_ns = on_steps + 2;
  regulator.off_ns = off_steps + 2;
`else
  regulator.on_delay = on_steps;
  regulator.off_delay = off_steps;
`endif
endtask
