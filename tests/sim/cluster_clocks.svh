// Clocks, asynchronous moments and an APB master for the cluster benches. Inputs move
// 120 to 500 ps after the edge of their clock, and outputs are sampled just before it.

localparam int APB_HALF_PS = 2000;
localparam longint FAB_START_PS = 1000;

// fab_clk period of the speed grade, 909 ps unless +period_ps gives another
int     fab_period_ps = 909;

initial
  void'($value$plusargs("period_ps=%d", fab_period_ps));

logic   fab_clk = 1'b0;
logic   apb_clk = 1'b0;
int     cycle = 0;
int     apb_cycle = 0;
longint next_apb_edge_ps = 0;
longint last_apb_edge_ps = 0;

function automatic longint now_ps();
  return longint'($realtime / 1ps);
endfunction

initial begin
  #(FAB_START_PS * 1ps);
  forever begin
    cycle++;
    fab_clk = 1'b1;
    #((fab_period_ps / 2) * 1ps);
    fab_clk = 1'b0;
    #((fab_period_ps - fab_period_ps / 2) * 1ps);
  end
end

function automatic longint fab_edge_distance(longint t);
  longint half;
  longint offset;
  half = fab_period_ps / 2;
  offset = (t - FAB_START_PS) % fab_period_ps;
  if (offset < 0)
    offset += fab_period_ps;
  if (offset >= half)
    offset -= half;
  return (offset < fab_period_ps - half - offset) ? offset : fab_period_ps - half - offset;
endfunction

// apb_clk edges stay 25 ps or more from every fab_clk edge, so that a crossing never sees
// both clocks move at the same instant, in which the model and the netlist could differ
initial begin
  longint target;
  #1ps;
  target = FAB_START_PS + 337;
  forever begin
    while (fab_edge_distance(target) < 25)
      target += 50;
    next_apb_edge_ps = target;
    #((target - now_ps()) * 1ps);
    last_apb_edge_ps = target;
    if (!apb_clk)
      apb_cycle++;
    apb_clk = !apb_clk;
    target += APB_HALF_PS;
  end
end

function automatic longint apb_edge_distance(longint t);
  longint nearest;
  nearest = t - last_apb_edge_ps;
  if (nearest < 0)
    nearest = -nearest;
  for (longint moment = next_apb_edge_ps; moment <= t + APB_HALF_PS; moment += APB_HALF_PS)
    if ((moment > t ? moment - t : t - moment) < nearest)
      nearest = moment > t ? moment - t : t - moment;
  return nearest;
endfunction

// a moment 100 ps or more from the edges of both clocks
task automatic async_point();
  longint candidate;
  @(posedge fab_clk);
  candidate = now_ps() + 250;
  while (apb_edge_distance(candidate) < 100 || fab_edge_distance(candidate) < 100)
    candidate += 50;
  #((candidate - now_ps()) * 1ps);
endtask

task automatic fab_tick(int n = 1);
  repeat (n) @(posedge fab_clk);
  #150ps;
endtask

task automatic apb_tick(int n = 1);
  repeat (n) @(posedge apb_clk);
  #500ps;
endtask

// apb master, one transfer at a time
logic        apb_psel = 1'b0;
logic        apb_penable = 1'b0;
logic        apb_pwrite = 1'b0;
logic [11:0] apb_paddr = '0;
logic [31:0] apb_pwdata = '0;
logic [31:0] s_apb_prdata;
logic        s_apb_pready = 1'b0;
logic        s_apb_pslverr = 1'b0;
bit          apb_busy = 0;

task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
  int waited;
  wait (!apb_busy);
  apb_busy = 1;
  @(posedge apb_clk);
  #500ps;
  apb_psel = 1'b1;
  apb_penable = 1'b0;
  apb_pwrite = write;
  apb_paddr = address;
  apb_pwdata = wdata;
  @(posedge apb_clk);
  #500ps;
  apb_penable = 1'b1;
  waited = 0;
  do begin
    @(posedge apb_clk);
    waited++;
  end while (s_apb_pready !== 1'b1 && waited < 100);
  rdata = s_apb_prdata;
  error = s_apb_pslverr;
  #500ps;
  apb_psel = 1'b0;
  apb_penable = 1'b0;
  apb_pwrite = 1'b0;
  apb_busy = 0;
endtask
