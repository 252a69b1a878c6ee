`timescale 1ns/1ps

module rht_tile_tb;

  import rht_ref_model_pkg::*;

  localparam int FLIGHT       = 32;          // cycles after which an accepted ACT has surely been applied
  localparam int WINDOW_SLACK = 16;          // an ACT this close to a window end may count in either window
  localparam int QUEUE_SLACK  = 2;           // extra cycles to a request at one ACT per two cycles
  localparam int CROWD_SLACK  = 8;           // and after faster offers or stalls
  localparam int CREDIT_LIMIT = 6;           // a returned credit can be spent on the link after this
  localparam int SETTLE       = 8;           // register write response to partitions
  localparam int READY_LIMIT  = 12;          // act_ready high at the latest this long after rst_n rises
  localparam int PORT_RELEASE = 4;           // an edge of rst_n in cycle c reaches the port registers at edge c + 4

  localparam int GEN_RANDOM = 0;
  localparam int GEN_BANKS  = 1;
  localparam int GEN_SET    = 2;
  localparam int GEN_EDGE   = 3;
  localparam int GEN_LANE   = 4;          // random rows of one sub-bank, so every ACT meets the last

  // CLOCKS AND RESETS
  real    period_ns;
  logic   clk;
  logic   axi_clk;
  logic   rst_n;
  logic   axi_rst_n;
  longint cycle;
  event   cycle_done;

  // DUT PORTS
  logic [7:0]   act_valid;
  logic [7:0]   act_ready;
  logic [7:0]   act_vrr;
  logic [7:0]   act_rank;
  logic [39:0]  act_bank;
  logic [135:0] act_row;
  logic [7:0]   vrr_valid;
  logic [7:0]   vrr_rank;
  logic [39:0]  vrr_bank;
  logic [135:0] vrr_row;
  logic [7:0]   vrr_credit;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic         scan_en;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;

  rht_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .act_valid     (act_valid),
    .act_ready     (act_ready),
    .act_vrr       (act_vrr),
    .act_rank      (act_rank),
    .act_bank      (act_bank),
    .act_row       (act_row),
    .vrr_valid     (vrr_valid),
    .vrr_rank      (vrr_rank),
    .vrr_bank      (vrr_bank),
    .vrr_row       (vrr_row),
    .vrr_credit    (vrr_credit),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // BENCH STATE
  rht_ref_model model;

  // The sweeps take their loop bounds from these variables rather than constants, so that
  // their nested loops are not unrolled into one very long function at compile time.
  int           sub_channels;
  int           block_total;
  int           table_size;
  int           ladder_rounds;
  string        test_name;
  int           errors;
  longint       watchdog_limit;

  typedef act_t act_queue_t [$];
  typedef longint edge_queue_t [$];

  typedef struct {
    act_t   act;
    longint due;
  } held_request_t;
  typedef held_request_t held_queue_t [$];

  // reset tracking, in values of cycle
  longint core_fall;
  longint core_rise;
  bit     core_resetting;        // from the fall of rst_n until act_ready has risen everywhere
  bit [7:0] ready_seen;
  longint axi_fall;
  longint axi_rise;

  // ACT offers
  bit          offer_on [8];
  act_t        offer [8];
  bit          candidate_on [8];
  act_t        candidate [8];
  bit          offer_directed [8];
  bit          candidate_directed [8];
  act_queue_t  directed [8];
  act_queue_t  returns [8];
  longint      last_accept [8];
  longint      last_insert [8];   // last accepted ACT that took a table entry
  longint      last_crowded [8];  // last ACT taken one cycle after another, or last stall
  edge_queue_t recent_flagged [8];
  int          gap_min [8];
  int          gap_max [8];
  int          gap_now [8];
  bit          strict_rate [8];   // offers at one per two cycles, which the tile must never stall
  bit          serial [8];
  bit          window_shy [8];    // traffic on a few sets, kept out of window end boundaries
  bit          hold_all;
  bit          hold_returns;
  bit          first_ready_armed [8];
  act_t        first_ready_act [8];
  longint      first_ready_cycle [8];
  bit          first_ready_on [8];
  longint      first_ready_taken [8];
  int          held_offers [8];    // cycles an offer waited for the table or serial mode
  bit          through_reset [8];  // offer held across a core reset until taken

  // traffic generator
  bit          gen_on [8];
  int          gen_kind [8];
  int          gen_left [8];
  int          gen_hot_permille [8];
  act_queue_t  gen_hot [8];
  bit [10:0]   gen_set [8];

  // scheduler model
  held_queue_t sched_queue [8];
  int          sched_min [8];
  int          sched_max [8];
  bit          sched_never [8];
  bit          sched_drop [8];
  bit          credit_hold [8];   // flagged ACTs return, credits are kept back
  int          credits_held [8];
  bit          hold_sched;
  bit [7:0]    credit_next;
  int          credit_bound [8];
  edge_queue_t credit_edges [8];
  longint      last_credit [8];
  edge_queue_t usable_edges [8];
  int          credit_usable [8];  // credits that the tile has surely taken in
  longint      credit_dry [8];    // last edge at which the tile had no credit to spend

  // latency probe
  longint      probe_accept [8];
  edge_queue_t probe_requests [8];

  // throughput window
  longint      measure_from;
  longint      measure_to;
  int          measured [8];

  // window ends as predicted at the ports, each somewhere in [low, high]
  longint      base_low;          // the last window end, or the end of the core reset
  longint      base_high;
  longint      window_low;        // the next window end
  longint      window_high;
  longint      window_length;
  bit          boundary_on;       // ACTs now may count in either window
  bit          window_fast;       // WINDOW of 0 or 1
  int          windows_seen;

  // AXI master
  bit          wr_active;
  bit [11:0]   wr_address;
  bit [31:0]   wr_data;
  bit [3:0]    wr_strobe;
  int          wr_order;          // 0 together, 1 AW first, 2 W first
  int          wr_lag;
  int          wr_delay;
  bit          wr_aw_done;
  bit          wr_w_done;
  int          wr_lag_count;
  int          wr_b_count;
  bit          wr_b_held;
  longint      wr_done_cycle;
  bit          rd_active;
  bit [11:0]   rd_address;
  int          rd_delay;
  bit          rd_ar_done;
  int          rd_r_count;
  bit          rd_r_held;
  bit [31:0]   rd_r_data;
  bit [31:0]   rd_result;
  longint      rd_accept_cycle;
  bit          nx_awvalid;
  bit          nx_wvalid;
  bit          nx_bready;
  bit          nx_arvalid;
  bit          nx_rready;

  // UTILITIES
  function automatic void fail(string message);
    $display("BENCH FAIL cycle %0d (%s): %s", cycle, test_name, message);
    errors++;
    if (errors >= 12) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic string act_text(act_t a);
    return $sformatf("%s rank %0d bank %0d row %0d", a.vrr ? "flagged" : "ACT", a.rank, a.bank, a.row);
  endfunction

  function automatic act_t make_act(bit [16:0] row, bit rank = 0, bit [4:0] bank = 0, bit vrr = 0);
    act_t a;
    a.vrr  = vrr;
    a.rank = rank;
    a.bank = bank;
    a.row  = row;
    return a;
  endfunction

  function automatic int pick(int low, int high);
    return (high <= low) ? low : low + int'($urandom_range(high - low));
  endfunction

  function automatic longint boundary_first();
    return window_low - WINDOW_SLACK;
  endfunction

  function automatic longint boundary_last();
    return window_high + WINDOW_SLACK;
  endfunction

  function automatic bit near_window_end(longint edge_at, int margin);
    if (boundary_on) return 1;
    return edge_at >= boundary_first() - margin && edge_at <= boundary_last() + margin;
  endfunction

  // The timer restarts its count at a core reset, in [low, high] here
  function automatic void window_restart(longint low, longint high);
    base_low      = low;
    base_high     = high;
    window_length = (model.window > 1) ? longint'(model.window) : 1;
    window_low    = base_low + window_length;
    window_high   = base_high + window_length;
    boundary_on   = 0;
    window_fast   = 0;
    if (window_length == 1) fail("bench: core reset with a WINDOW of 0 or 1");
  endfunction

  // CLOCK GENERATION
  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk     = 0;
    axi_clk = 0;
    cycle   = 0;
    forever begin
      #(period_ns / 2.0);
      clk     = 1;
      axi_clk = ~axi_clk;
      cycle   = cycle + 1;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  // BENCH CYCLE
  // Inputs change on the falling edge of clk. The sample point is a quarter period before the
  // rising edge, when everything that edge will take has settled.
  task automatic bench_cycles();
    logic [7:0] ready_before;
    forever begin
      @(negedge clk);
      ready_before = act_ready;
      drive_phase();
      #(period_ns / 4.0);
      if (rst_n && act_ready !== ready_before) fail("act_ready changed with the ACT inputs");
      sample_phase();
      -> cycle_done;
    end
  endtask

  task automatic drive_phase();
    for (int s = 0; s < 8; s++) begin
      if (first_ready_armed[s] && rst_n && act_ready[s] && !offer_on[s]) begin
        offer[s]             = first_ready_act[s];
        offer_on[s]          = 1;
        offer_directed[s]    = 0;
        first_ready_armed[s] = 0;
        first_ready_on[s]    = 1;
        first_ready_cycle[s] = cycle;
      end
      act_valid[s] = offer_on[s];
      if (offer_on[s]) begin
        act_vrr[s]          = offer[s].vrr;
        act_rank[s]         = offer[s].rank;
        act_bank[5*s +: 5]  = offer[s].bank;
        act_row[17*s +: 17] = offer[s].row;
      end else begin
        act_vrr[s]          = 1'($urandom);
        act_rank[s]         = 1'($urandom);
        act_bank[5*s +: 5]  = 5'($urandom);
        act_row[17*s +: 17] = 17'($urandom);
      end
    end
    vrr_credit = credit_next;

    if (axi_clk) begin
      s_axi_awvalid = nx_awvalid;
      s_axi_awaddr  = nx_awvalid ? wr_address : 12'($urandom);
      s_axi_wvalid  = nx_wvalid;
      s_axi_wdata   = nx_wvalid ? wr_data : $urandom;
      s_axi_wstrb   = nx_wvalid ? wr_strobe : 4'($urandom);
      s_axi_bready  = nx_bready;
      s_axi_arvalid = nx_arvalid;
      s_axi_araddr  = nx_arvalid ? rd_address : 12'($urandom);
      s_axi_rready  = nx_rready;
    end
  endtask

  task automatic sample_phase();
    longint edge_at;
    edge_at = cycle + 1;

    if (!boundary_on && rst_n && edge_at >= boundary_first()) begin
      model.boundary_begin();
      boundary_on = 1;
    end

    check_core_reset_outputs();
    for (int s = 0; s < 8; s++) begin
      while (credit_edges[s].size() > 0 && credit_edges[s][0] < edge_at) begin
        void'(credit_edges[s].pop_front());
        credit_bound[s]++;
      end
      while (usable_edges[s].size() > 0 && usable_edges[s][0] + CREDIT_LIMIT < edge_at) begin
        void'(usable_edges[s].pop_front());
        credit_usable[s]++;
      end
      observe_request(s, edge_at);
      observe_act(s, edge_at);
      schedule_credit(s, edge_at);
      choose_offer(s);
      if (credit_usable[s] <= 0) credit_dry[s] = edge_at;
      if (!model.subch[s].prompt(edge_at, credit_dry[s], 0)) begin
        fail($sformatf("sub-channel %0d: an entry still waits with %0d credit(s); model %s", s,
                       credit_bound[s], model.subch[s].describe()));
        credit_dry[s] = edge_at;
      end
    end

    if (boundary_on && edge_at >= boundary_last()) begin
      model.boundary_end();
      boundary_on = 0;
      windows_seen++;
      base_low    = window_low;
      base_high   = window_high;
      window_low  = base_low + window_length;
      window_high = base_high + window_length;
      if (window_length < window_high - window_low + 2 * WINDOW_SLACK + 8) begin
        fail($sformatf("bench: WINDOW %0d too short to tell window ends apart", window_length));
      end
    end
    if (!axi_clk) axi_sample();

    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: run still going at cycle %0d", cycle));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  endtask

  // CORE RESET CHECKS
  task automatic check_core_reset_outputs();
    bit in_reset;

    // The ACT and refresh port registers take the core reset a cycle after the rest of the core
    in_reset = (cycle >= core_fall + 4) && (!rst_n || cycle <= core_rise + 3);
    if (in_reset) begin
      if (act_ready !== 8'h00) fail($sformatf("act_ready %02h during core reset", act_ready));
      if (vrr_valid !== 8'h00) fail($sformatf("vrr_valid %02h during core reset", vrr_valid));
    end
    if (core_resetting && rst_n) begin
      ready_seen = ready_seen | act_ready;
      if (ready_seen == 8'hFF) begin
        core_resetting = 0;
      end else if (cycle > core_rise + READY_LIMIT) begin
        fail($sformatf("act_ready %02h still low %0d cycles after rst_n rose", ready_seen, READY_LIMIT));
        core_resetting = 0;
      end
    end
  endtask

  // REFRESH LINK
  task automatic observe_request(int s, longint edge_at);
    act_t request;
    if (!vrr_valid[s]) return;
    if (core_resetting && (!rst_n || cycle <= core_rise + 3)) return;
    request = make_act(vrr_row[17*s +: 17], vrr_rank[s], vrr_bank[5*s +: 5], 1);
    if (credit_bound[s] <= 0) begin
      fail($sformatf("sub-channel %0d: request %s without a credit", s, act_text(request)));
    end
    credit_bound[s]--;
    credit_usable[s]--;
    if (!model.subch[s].request(request.rank, request.bank, request.row, edge_at)) begin
      fail($sformatf("sub-channel %0d: request %s matches no waiting entry; model %s", s,
                     act_text(request), model.subch[s].describe()));
    end
    probe_requests[s].push_back(edge_at);
    sched_queue[s].push_back('{act: request,
                               due: sched_never[s] ? 64'h7fff_ffff_ffff : edge_at + pick(sched_min[s], sched_max[s])});
  endtask

  task automatic schedule_credit(int s, longint edge_at);
    held_request_t item;
    credit_next[s] = 0;
    if (core_resetting && !rst_n || hold_sched) return;

    // credits kept back go out one per cycle once released
    if (!credit_hold[s] && credits_held[s] > 0) begin
      credits_held[s]--;
      credit_next[s] = 1;
      credit_edges[s].push_back(edge_at + 1);
      usable_edges[s].push_back(edge_at + 1);
      last_credit[s] = edge_at + 1;
      return;
    end

    if (sched_queue[s].size() == 0 || sched_never[s]) return;
    if (sched_queue[s][0].due > edge_at) return;
    item = sched_queue[s].pop_front();
    if (credit_hold[s]) begin
      credits_held[s]++;
    end else begin
      credit_next[s] = 1;
      credit_edges[s].push_back(edge_at + 1);
      usable_edges[s].push_back(edge_at + 1);
      last_credit[s] = edge_at + 1;
    end
    if (!sched_drop[s]) returns[s].push_back(item.act);
  endtask

  // ACT LINK
  task automatic observe_act(int s, longint edge_at);
    if (!act_valid[s]) return;
    if (cycle <= core_fall + 3 || !rst_n) begin
      if (!through_reset[s]) offer_on[s] = 0;
      return;
    end
    if (!act_ready[s]) begin
      if (edge_at >= core_rise + PORT_RELEASE) model.subch[s].stalls++;
      last_crowded[s] = edge_at;
      if (first_ready_on[s]) fail($sformatf("sub-channel %0d: first ACT after reset stalled", s));
      if (strict_rate[s]) fail($sformatf("sub-channel %0d: act_ready low at one ACT per two cycles (%s)", s,
                                         act_text(offer[s])));
      return;
    end

    if (window_fast) fail($sformatf("bench: sub-channel %0d ACT taken while windows end in every cycle", s));
    if (first_ready_on[s]) first_ready_taken[s] = edge_at;
    first_ready_on[s] = 0;
    if (offer[s].vrr && model.subch[s].in_table(offer[s].rank, offer[s].bank, offer[s].row)) begin
      recent_flagged[s].push_back(edge_at);
    end
    if (edge_at >= measure_from && edge_at < measure_to) measured[s]++;
    probe_accept[s] = edge_at;
    if (edge_at - last_accept[s] < 2) last_crowded[s] = edge_at;
    model.subch[s].accept(offer[s], edge_at, (edge_at - last_crowded[s] > FLIGHT) ? QUEUE_SLACK : CROWD_SLACK);
    last_accept[s] = edge_at;
    if (model.subch[s].inserted) last_insert[s] = edge_at;
    if (model.subch[s].overflow) begin
      fail($sformatf("bench: sub-channel %0d has more than %0d open outcomes in the model", s, MAX_WORLDS));
      $display("BENCH FAIL: %0d error(s) in %s", errors, test_name);
      $finish;
    end
    offer_on[s]      = 0;
    through_reset[s] = 0;
    gap_now[s]       = pick(gap_min[s], gap_max[s]);
  endtask

  function automatic act_t generate_act(int s);
    act_t      a;
    bit [16:0] target;
    int        edge_rows [10] = '{0, 1, 2, 3, 4, 131067, 131068, 131069, 131070, 131071};
    a = '0;
    if (gen_hot[s].size() > 0 && $urandom_range(999) < gen_hot_permille[s]) begin
      return gen_hot[s][$urandom_range(gen_hot[s].size() - 1)];
    end
    case (gen_kind[s])
      GEN_BANKS: begin
        a.rank = 0;
        a.bank = 5'($urandom_range(1));
        a.row  = 17'($urandom_range(ROW_LAST));
      end
      GEN_SET: begin
        a.rank = gen_set[s][10];
        a.bank = gen_set[s][9:5];
        target = {12'($urandom), gen_set[s][4:0]};
        a.row  = (target == 0) ? 17'd1 : target - 1;
      end
      GEN_EDGE: begin
        a.rank = 1'($urandom);
        a.bank = 5'($urandom);
        a.row  = 17'(edge_rows[$urandom_range(9)]);
      end
      GEN_LANE: begin
        a.rank = 1'($urandom);
        a.bank = 5'($urandom);
        a.row  = {14'($urandom), gen_set[s][2:0]};
      end
      default: begin
        a.rank = 1'($urandom);
        a.bank = 5'($urandom);
        a.row  = 17'($urandom_range(ROW_LAST));
      end
    endcase
    return a;
  endfunction

  // An ACT may go while earlier ones are in flight only if no order of their table
  // inserts and frees could fill the table. Otherwise it waits until it is alone.
  function automatic bit table_allows(int s, act_t a);
    longint edge_at;
    edge_at = cycle + 2;
    while (recent_flagged[s].size() > 0 && recent_flagged[s][0] + FLIGHT < edge_at) begin
      void'(recent_flagged[s].pop_front());
    end
    if (edge_at - last_accept[s] > FLIGHT) return 1;
    if (serial[s] || model.subch[s].armed || model.subch[s].flips_pending()) return 0;

    // A table that was full before every ACT in flight, with nothing able to free it, loses
    // every new detection in any order.
    if (!(a.vrr && model.subch[s].in_table(a.rank, a.bank, a.row)) && recent_flagged[s].size() == 0 &&
        edge_at - last_insert[s] > FLIGHT &&
        model.subch[s].occupancy_min() == TABLE_ENTRIES) begin
      return 1;
    end
    return model.subch[s].peek(a) + recent_flagged[s].size() <= TABLE_ENTRIES;
  endfunction

  task automatic choose_offer(int s);
    longint edge_at;
    edge_at = cycle + 2;
    if (offer_on[s] || core_resetting || hold_all) return;
    if (edge_at < last_accept[s] + gap_now[s]) return;

    // A few sets hammered through a boundary leave more possible states than the model keeps
    if (window_shy[s] && near_window_end(edge_at, 4)) return;

    // returned refreshes first, except that a directed ACT consumes a pending error injection
    if (returns[s].size() > 0 && !hold_returns && !(model.subch[s].armed && directed[s].size() > 0)) begin
      if (table_allows(s, returns[s][0])) begin
        offer[s]          = returns[s].pop_front();
        offer_on[s]       = 1;
        offer_directed[s] = 0;
      end else begin
        held_offers[s]++;
      end
      return;
    end

    if (!candidate_on[s]) begin
      if (directed[s].size() > 0) begin
        candidate[s]          = directed[s].pop_front();
        candidate_on[s]       = 1;
        candidate_directed[s] = 1;
      end else if (gen_on[s] && gen_left[s] != 0) begin
        candidate[s]          = generate_act(s);
        candidate_on[s]       = 1;
        candidate_directed[s] = 0;
        if (gen_left[s] > 0) gen_left[s]--;
      end
    end
    if (!candidate_on[s]) return;

    // With an injection armed, the next update of the sub-bank must be an add
    if (model.subch[s].armed && candidate[s].row[2:0] == model.subch[s].armed_subbank) begin
      candidate_on[s] = 0;
      return;
    end
    if (table_allows(s, candidate[s])) begin
      offer[s]          = candidate[s];
      offer_on[s]       = 1;
      offer_directed[s] = candidate_directed[s];
      candidate_on[s]   = 0;
    end else begin
      held_offers[s]++;
    end
  endtask

  // AXI MASTER
  task automatic axi_sample();
    bit aw_fire;
    bit w_fire;
    bit ar_fire;
    bit in_reset;

    in_reset = (cycle >= axi_fall + 6) && (!axi_rst_n || cycle <= axi_rise + 4);
    if (in_reset) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
        fail($sformatf("AXI outputs active during AXI reset: awready %0b wready %0b arready %0b bvalid %0b rvalid %0b",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
    end
    if (!axi_rst_n || cycle < axi_fall + 6) begin
      nx_awvalid = 0;
      nx_wvalid  = 0;
      nx_bready  = 0;
      nx_arvalid = 0;
      nx_rready  = 0;
      return;
    end

    aw_fire = s_axi_awvalid && s_axi_awready;
    w_fire  = s_axi_wvalid && s_axi_wready;
    ar_fire = s_axi_arvalid && s_axi_arready;

    // WRITE RESPONSE
    if (s_axi_bvalid) begin
      if (!(wr_active && wr_aw_done && wr_w_done)) begin
        fail("bvalid with no write waiting for a response");
      end else begin
        if (s_axi_bresp !== 2'b00) fail($sformatf("bresp %0d for write of %03h", s_axi_bresp, wr_address));
        if (s_axi_bready) begin
          write_done();
        end else begin
          wr_b_held = 1;
          wr_b_count++;
        end
      end
    end else if (wr_b_held) begin
      fail("bvalid dropped before bready");
      wr_b_held = 0;
    end

    if (wr_active) begin
      if (aw_fire) wr_aw_done = 1;
      if (w_fire) wr_w_done = 1;
      if (wr_order == 1 && wr_aw_done || wr_order == 2 && wr_w_done) wr_lag_count++;
    end else if (aw_fire || w_fire) begin
      fail("AW or W taken with no write offered");
    end

    // READ DATA
    if (s_axi_rvalid) begin
      if (!(rd_active && rd_ar_done)) begin
        fail("rvalid with no read waiting for data");
      end else begin
        if (s_axi_rresp !== 2'b00) fail($sformatf("rresp %0d for read of %03h", s_axi_rresp, rd_address));
        if (rd_r_held && s_axi_rdata !== rd_r_data) fail("rdata changed while rvalid waited for rready");
        rd_r_data = s_axi_rdata;
        if (s_axi_rready) begin
          rd_result = s_axi_rdata;
          rd_active = 0;
          rd_r_held = 0;
        end else begin
          rd_r_held = 1;
          rd_r_count++;
        end
      end
    end else if (rd_r_held) begin
      fail("rvalid dropped before rready");
      rd_r_held = 0;
    end
    if (ar_fire) begin
      if (!rd_active) fail("AR taken with no read offered");
      rd_ar_done      = 1;
      rd_accept_cycle = cycle + 1;
    end

    // NEXT AXI INPUTS
    nx_awvalid = wr_active && !wr_aw_done && (wr_order != 2 || wr_w_done && wr_lag_count > wr_lag);
    nx_wvalid  = wr_active && !wr_w_done && (wr_order != 1 || wr_aw_done && wr_lag_count > wr_lag);
    nx_bready  = wr_active && wr_aw_done && wr_w_done && wr_b_count >= wr_delay;
    nx_arvalid = rd_active && !rd_ar_done;
    nx_rready  = rd_active && rd_ar_done && rd_r_count >= rd_delay;
  endtask

  // The write takes effect in the model at its response
  task automatic write_done();
    bit [31:0] old_window;
    wr_active     = 0;
    wr_b_held     = 0;
    wr_done_cycle = cycle + 1;
    old_window    = model.window;
    model.write(wr_address, wr_data, wr_strobe);
    if (wr_address == ADDR_WINDOW && model.window != old_window) new_window_length(wr_done_cycle);
  endtask

  // The timer compares its count with the new length somewhere in [done - 4, done + SETTLE].
  // A count already past it ends the window at once.
  task automatic new_window_length(longint done);
    longint effect_low;
    longint effect_high;
    longint count_low;
    longint count_high;
    longint length;
    effect_low  = done - 4;
    effect_high = done + SETTLE;
    length      = (model.window > 1) ? longint'(model.window) : 1;

    // Windows that end in every cycle are modelled as one boundary with no ACT in it,
    // closed by two window ends once a longer length is back
    if (length == 1) begin
      for (int s = 0; s < 8; s++) begin
        if (last_accept[s] >= effect_low - WINDOW_SLACK) fail("bench: ACTs too close to a WINDOW of 0 or 1");
      end
      if (!boundary_on) model.boundary_begin();
      boundary_on   = 1;
      window_fast   = 1;
      window_low    = effect_low;
      window_high   = 64'h7fff_ffff_ffff;
      window_length = 1;
      return;
    end
    if (window_fast) begin
      window_fast = 0;
      model.boundary_end();
      model.boundary_begin();
      window_low    = effect_low;
      window_high   = effect_high + 2;
      window_length = length;
      return;
    end

    if (boundary_on) begin
      if (effect_low <= window_high) fail("bench: WINDOW written while a window ends");
      count_high = effect_high - window_low;
      if (count_high + 2 >= length) fail($sformatf("bench: WINDOW %0d written too close to the count", length));
      window_length = length;
      return;
    end
    if (effect_high >= boundary_first()) fail("bench: WINDOW written just before a window end");

    count_low  = effect_low - base_high;
    count_high = effect_high - base_low;
    if (count_high + 2 < length) begin
      window_low  = base_low + length;
      window_high = base_high + length;
    end else if (count_low >= length + 2) begin
      window_low  = effect_low;
      window_high = effect_high + 2;
      for (int s = 0; s < 8; s++) begin
        if (last_accept[s] >= boundary_first()) fail("bench: ACTs too close to a WINDOW write that ends the window");
      end
    end else begin
      fail($sformatf("bench: WINDOW %0d written too close to the count %0d", length, count_low));
    end
    window_length = length;
  endtask

  // TEST PRIMITIVES
  task automatic tick(int n = 1);
    repeat (n) @(cycle_done);
  endtask

  task automatic axi_write_start(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF,
                                 int order = -1, int lag = -1, int delay = -1);
    while (wr_active) tick();
    wr_address   = address;
    wr_data      = data;
    wr_strobe    = strobe;
    wr_order     = (order < 0) ? pick(0, 2) : order;
    wr_lag       = (lag < 0) ? pick(0, 2) : lag;
    wr_delay     = (delay < 0) ? pick(0, 2) : delay;
    wr_aw_done   = 0;
    wr_w_done    = 0;
    wr_lag_count = 0;
    wr_b_count   = 0;
    wr_b_held    = 0;
    wr_active    = 1;
  endtask

  task automatic axi_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF,
                           int order = -1, int lag = -1, int delay = -1);
    axi_write_start(address, data, strobe, order, lag, delay);
    while (wr_active) tick();
  endtask

  task automatic axi_read_start(bit [11:0] address, int delay = -1);
    while (rd_active) tick();
    rd_address = address;
    rd_delay   = (delay < 0) ? pick(0, 2) : delay;
    rd_ar_done = 0;
    rd_r_count = 0;
    rd_r_held  = 0;
    rd_active  = 1;
  endtask

  task automatic axi_read(bit [11:0] address, output bit [31:0] data, input int delay = -1);
    axi_read_start(address, delay);
    while (rd_active) tick();
    data = rd_result;
  endtask

  task automatic check_register(bit [11:0] address, int delay = -1);
    bit [31:0] seen;
    bit [31:0] expected;
    axi_read(address, seen, delay);
    expected = model.read(address);
    if (seen !== expected) fail($sformatf("register %03h reads %08h, expected %08h", address, seen, expected));
  endtask

  // Stop offering ACTs and wait until every accepted one has been applied
  task automatic quiet_core();
    bit busy;
    hold_all = 1;
    do begin
      tick();
      busy = 0;
      for (int s = 0; s < 8; s++) begin
        if (offer_on[s] || cycle + 1 - last_accept[s] <= FLIGHT) busy = 1;
      end
    end while (busy);
  endtask

  task automatic release_core();
    hold_all = 0;
  endtask

  // A register write with no update in flight, applied before traffic resumes
  task automatic write_register(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    bit was_held;
    was_held = hold_all;
    quiet_core();
    axi_write(address, data, strobe);
    tick(SETTLE);
    hold_all = was_held;
  endtask

  // WINDOW written away from a window end, and not close to the running count, so that
  // whether it ends the window at once is known
  task automatic write_window(longint length);
    longint count;
    while (near_window_end(cycle, 150)) tick();
    count = cycle - base_low;
    if (length > count - 60 && length < count + 160) length = count + 400;
    write_register(ADDR_WINDOW, 32'(length));
  endtask

  // End the current window now, then leave the next end far away
  task automatic end_window();
    bit was_held;
    was_held = hold_all;
    while (near_window_end(cycle, 150) || cycle - base_high < 260) tick();
    quiet_core();
    write_register(ADDR_WINDOW, 200);
    while (boundary_on) tick();
    write_register(ADDR_WINDOW, 100000);
    hold_all = was_held;
  endtask

  task automatic set_weights(int near_weight, int far_weight);
    write_register(ADDR_WEIGHTS, {16'd0, 8'(far_weight), 8'(near_weight)});
  endtask

  task automatic push(int s, bit [16:0] row, bit rank = 0, bit [4:0] bank = 0, bit vrr = 0, int times = 1);
    repeat (times) directed[s].push_back(make_act(row, rank, bank, vrr));
  endtask

  // Double-sided hammering of a victim
  task automatic hammer(int s, bit [16:0] victim, int times, bit rank = 0, bit [4:0] bank = 0);
    for (int i = 0; i < times; i++) push(s, (i % 2 == 0) ? victim - 1 : victim + 1, rank, bank);
  endtask

  task automatic wait_directed(int limit = 20000);
    bit busy;
    longint start;
    start = cycle;
    do begin
      tick();
      busy = 0;
      for (int s = 0; s < 8; s++) begin
        if (directed[s].size() > 0 || candidate_on[s] && candidate_directed[s] || offer_on[s] && offer_directed[s]) busy = 1;
      end
      if (cycle - start > limit) begin
        fail("directed ACTs not taken in time");
        busy = 0;
      end
    end while (busy);
  endtask

  task automatic wait_taken(int s, int limit = 4000);
    longint start;
    start = cycle;
    while (directed[s].size() > 0 || candidate_on[s] && candidate_directed[s] || offer_on[s] && offer_directed[s]) begin
      tick();
      if (cycle - start > limit) begin
        fail($sformatf("sub-channel %0d: directed ACTs not taken in time", s));
        break;
      end
    end
  endtask

  // ACTs on each side of a victim for a probe: one side stays below THRESHOLD, both reach it
  function automatic int probe_size();
    int near_weight;
    int group;
    near_weight = model.weights[7:0];
    if (near_weight == 0) begin
      fail("bench: window probe with a near weight of 0");
      return 1;
    end
    group = (int'(model.threshold) + 2 * near_weight - 1) / (2 * near_weight);
    if (group * near_weight >= int'(model.threshold)) fail("bench: window probe cannot split the threshold");
    return group;
  endfunction

  // One group from edge first_at, the other from edge second_at, each taken before its limit.
  // A request follows only if both groups count in one window.
  task automatic probe_groups(int s, bit [16:0] victim, bit rank, bit [4:0] bank,
                              longint first_at, longint first_by, longint second_at, longint second_by);
    int group;
    group = probe_size();
    if (cycle + 2 > first_at) fail($sformatf("bench: sub-channel %0d probe started late", s));
    while (cycle + 2 < first_at) tick();
    push(s, victim - 1, rank, bank, 0, group);
    wait_taken(s);
    if (last_accept[s] >= first_by) fail($sformatf("bench: sub-channel %0d probe taken at %0d, after %0d", s, last_accept[s], first_by));
    while (cycle + 2 < second_at) tick();
    push(s, victim + 1, rank, bank, 0, group);
    wait_taken(s);
    if (last_accept[s] >= second_by) fail($sformatf("bench: sub-channel %0d probe taken at %0d, after %0d", s, last_accept[s], second_by));
  endtask

  // Both groups as close to the next window end as they can be without counting in either
  // window. An end too close to start on is passed over.
  task automatic probe_across(int s, bit [16:0] victim, bit rank, bit [4:0] bank);
    longint first;
    longint last;
    int     span;
    span = 2 * probe_size() + 6;
    while (boundary_on || cycle + 3 > boundary_first() - span) tick();
    first = boundary_first();
    last  = boundary_last();
    probe_groups(s, victim, rank, bank, first - span, first, last + 1, last + 1 + span);
  endtask

  // Both groups inside one window, the first that leaves room for them
  task automatic probe_inside(int s, bit [16:0] victim, bit rank, bit [4:0] bank);
    longint next;
    int     span;
    span = 2 * probe_size() + 6;
    while (boundary_on || cycle + 3 + span > boundary_first() - span) tick();
    next = boundary_first();
    probe_groups(s, victim, rank, bank, cycle + 3, next - span, next - span, next);
  endtask

  // Wait until ACTs, requests and returns have all come to rest
  task automatic settle(int limit = 20000);
    bit busy;
    longint start;
    start = cycle;
    do begin
      tick();
      busy = 0;
      for (int s = 0; s < 8; s++) begin
        if (directed[s].size() > 0 || candidate_on[s] || offer_on[s]) busy = 1;
        if (gen_on[s] && gen_left[s] != 0) busy = 1;
        if (returns[s].size() > 0 && !hold_returns) busy = 1;
        if (!sched_never[s] && sched_queue[s].size() > 0) busy = 1;
        if (!credit_hold[s] && credits_held[s] > 0) busy = 1;
        if (cycle + 1 - last_accept[s] <= FLIGHT + 16) busy = 1;
        if (cycle + 1 - last_credit[s] <= 24) busy = 1;
      end
      if (cycle - start > limit) begin
        fail("traffic did not come to rest");
        busy = 0;
      end
    end while (busy);
  endtask

  // Freeze the scheduler too, so that the refresh link and the counters stop moving
  task automatic drain();
    bit busy;
    hold_all   = 1;
    hold_sched = 1;
    do begin
      tick();
      busy = 0;
      for (int s = 0; s < 8; s++) begin
        if (offer_on[s] || cycle + 1 - last_accept[s] <= FLIGHT + 16) busy = 1;
        if (cycle + 1 - last_credit[s] <= 24) busy = 1;
      end
    end while (busy);
    for (int s = 0; s < 8; s++) begin
      if (!model.subch[s].liveness(credit_bound[s] > 0)) begin
        fail($sformatf("sub-channel %0d: an entry still waits with %0d credit(s); model %s", s,
                       credit_bound[s], model.subch[s].describe()));
      end
    end
  endtask

  task automatic undrain();
    hold_all   = 0;
    hold_sched = 0;
  endtask

  // table_only reads just the four counters of table outcomes, for quick checks
  task automatic check_counters(bit [7:0] mask = 8'hFF, bit table_only = 0);
    bit [31:0] seen [8];
    bit [31:0] expected;
    drain();
    for (int s = 0; s < 8; s++) begin
      if (!mask[s]) continue;
      for (int e = 0; e < 8; e++) begin
        if (table_only && e != EVT_DUPLICATE && e != EVT_LOST && e != EVT_PARITY && e != EVT_UNMATCHED) continue;
        axi_read(ADDR_EVENTS + 12'(32 * s + 4 * e), seen[e]);
      end
      foreach (seen[e]) begin
        if (table_only || e == EVT_DUPLICATE || e == EVT_LOST || e == EVT_PARITY || e == EVT_UNMATCHED) continue;
        expected = model.counter(s, e);
        if (seen[e] !== expected) fail($sformatf("EVENT[%0d][%0d] reads %0d, expected %0d", s, e, seen[e], expected));
      end
      if (!model.subch[s].counters_match(seen[EVT_DUPLICATE], seen[EVT_LOST], seen[EVT_PARITY], seen[EVT_UNMATCHED])) begin
        fail($sformatf("sub-channel %0d: duplicate %0d lost %0d parity %0d unmatched %0d read; model %s", s,
                       seen[EVT_DUPLICATE], seen[EVT_LOST], seen[EVT_PARITY], seen[EVT_UNMATCHED],
                       model.subch[s].describe()));
      end
    end
    undrain();
  endtask

  task automatic check_config_registers();
    check_register(ADDR_ENABLE);
    check_register(ADDR_THRESHOLD);
    check_register(ADDR_WEIGHTS);
    check_register(ADDR_WINDOW);
    check_register(ADDR_CREDITS);
    check_register(ADDR_ERRINJ);
    check_register(ADDR_STATUS);
  endtask

  // STATUS.CORE_RESET read 40 cycles after the later of the two reset releases
  task automatic status_after_resets(string what);
    longint    last_release;
    bit [31:0] seen;
    last_release = (axi_rise > core_rise) ? axi_rise : core_rise;
    while (cycle < last_release + 40) tick();
    if (model.read(ADDR_STATUS) !== 32'd1) fail($sformatf("bench: model STATUS %08h after %s", model.read(ADDR_STATUS), what));
    axi_read(ADDR_STATUS, seen);
    $display("note: STATUS reads %08h after %s", seen, what);
    if (seen !== 32'd1) fail($sformatf("STATUS reads %08h after %s, expected 00000001", seen, what));
  endtask

  function automatic string release_text(int gap);
    if (gap < 0) return $sformatf("axi_rst_n released %0d cycles before rst_n", -gap);
    return $sformatf("rst_n released %0d cycles before axi_rst_n", gap);
  endfunction

  task automatic clear_status();
    axi_write(ADDR_STATUS, 1);
    check_register(ADDR_STATUS);
  endtask

  // Scheduler return delay: prompt, late or never
  task automatic set_returns(int s, int low, int high, bit never = 0, bit drop = 0);
    sched_min[s]   = low;
    sched_max[s]   = high;
    sched_never[s] = never;
    sched_drop[s]  = drop;
    if (!never) begin
      foreach (sched_queue[s][i]) begin
        if (sched_queue[s][i].due > cycle + high) sched_queue[s][i].due = cycle + pick(low, high);
      end
    end
  endtask

  // Cycles from one accepted ACT to the next offer on a sub-channel
  task automatic set_gap(int s, int low, int high);
    gap_min[s] = low;
    gap_max[s] = high;
    gap_now[s] = low;
  endtask

  task automatic set_traffic(int s, bit on, int kind = GEN_RANDOM, int left = -1, int low = 2, int high = 2);
    gen_on[s]   = on;
    gen_kind[s] = kind;
    gen_left[s] = left;
    set_gap(s, low, high);
  endtask

  task automatic stop_traffic();
    for (int s = 0; s < 8; s++) gen_on[s] = 0;
  endtask

  task automatic scheduler_reset();
    for (int s = 0; s < 8; s++) begin
      sched_queue[s].delete();
      returns[s].delete();
      credit_edges[s].delete();
      usable_edges[s].delete();
      recent_flagged[s].delete();
      directed[s].delete();
      offer_on[s]     = 0;
      candidate_on[s] = 0;
      credit_next[s]  = 0;
      credits_held[s] = 0;
    end
  endtask

  // rst_n alone, with the scheduler model reset beside it
  task automatic core_reset(int low_cycles, bit first_offer = 0);
    rst_n          = 0;
    core_fall      = cycle;
    core_resetting = 1;
    ready_seen     = 0;
    model.core_reset_begin();
    scheduler_reset();
    boundary_on = 0;
    window_low  = 64'h7fff_ffff_ffff;
    window_high = 64'h7fff_ffff_ffff;
    tick(low_cycles);
    rst_n     = 1;
    core_rise = cycle;
    model.core_reset_end();
    for (int s = 0; s < 8; s++) begin
      credit_bound[s]      = model.credits;
      credit_usable[s]     = model.credits;
      last_accept[s]       = cycle - FLIGHT - 1;
      first_ready_armed[s] = first_offer;
      first_ready_cycle[s] = -1;
      first_ready_on[s]    = 0;
      first_ready_taken[s] = -1;
    end
    window_restart(core_rise + 1, core_rise + 6);
    while (core_resetting) tick();
    if (first_offer) begin
      tick();
      for (int s = 0; s < 8; s++) begin
        if (first_ready_cycle[s] < 0) begin
          fail($sformatf("sub-channel %0d: first ACT after reset not offered", s));
        end else if (first_ready_taken[s] != first_ready_cycle[s] + 1) begin
          fail($sformatf("sub-channel %0d: first ACT after reset offered at edge %0d, taken at %0d", s,
                         first_ready_cycle[s] + 1, first_ready_taken[s]));
        end
      end
    end
  endtask

  // axi_rst_n alone; what is in progress on AXI is dropped
  task automatic axi_reset(int low_axi_cycles, bit first_access = 0);
    axi_rst_n     = 0;
    axi_fall      = cycle;
    wr_active     = 0;
    rd_active     = 0;
    wr_b_held     = 0;
    rd_r_held     = 0;
    if (boundary_on || near_window_end(cycle, 2 * low_axi_cycles + 16)) fail("bench: AXI reset at a window end");
    model.axi_reset();
    new_window_length(cycle + 4);
    tick(2 * low_axi_cycles);
    axi_rst_n = 1;
    axi_rise  = cycle;
    if (first_access) begin
      axi_read_start(ADDR_ENABLE, 0);
      while (rd_active) tick();
      if (rd_accept_cycle > axi_rise + 8) begin
        fail($sformatf("first AXI read after reset taken %0d cycles after axi_rst_n rose", rd_accept_cycle - axi_rise));
      end
      if (rd_result !== model.read(ADDR_ENABLE)) fail($sformatf("ENABLE reads %08h after AXI reset", rd_result));
    end
  endtask

  task automatic power_up_core();
    rst_n     = 1;
    core_rise = cycle;
    model.core_reset_end();
    for (int s = 0; s < 8; s++) begin
      credit_bound[s]  = model.credits;
      credit_usable[s] = model.credits;
      last_accept[s]  = cycle - FLIGHT - 1;
    end
    window_restart(core_rise + 1, core_rise + 6);
  endtask

  // With +gap=N both resets are held 10 cycles, and rst_n rises N cycles before axi_rst_n
  // (after it for a negative N)
  task automatic power_up();
    int gap;
    bit staggered;
    staggered = $value$plusargs("gap=%d", gap);
    if (!staggered) begin
      tick(8);
      axi_rst_n = 1;
      axi_rise  = cycle;
      power_up_core();
    end else if (gap >= 0) begin
      tick(10);
      power_up_core();
      tick(gap);
      axi_rst_n = 1;
      axi_rise  = cycle;
    end else begin
      tick(10);
      axi_rst_n = 1;
      axi_rise  = cycle;
      tick(-gap);
      power_up_core();
    end
    while (core_resetting) tick();
    tick(4);
    if (staggered) begin
      status_after_resets({"power-up, ", release_text(gap)});
      clear_status();
    end
  endtask

  task automatic finish_run();
    drain();
    for (int s = 0; s < 8; s++) begin
      if (model.subch[s].forks > 0 || held_offers[s] > 0) begin
        $display("note: sub-channel %0d forks %0d, offers held %0d cycles, worlds left %0d",
                 s, model.subch[s].forks, held_offers[s], model.subch[s].worlds.size());
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d error(s) in %s", errors, test_name);
    end
    $finish;
  endtask

  // SWEEPS OVER EVERY SET
  // A block is one rank and bank, numbered {rank, bank}. In each block seven ACTs 5 rows
  // apart cover 35 rows, and seven more, 16 rows further on and in tags 200 higher, count
  // the sets that the first seven clear. Every set of the block then takes one or two
  // counted rows, each with one add of NEAR or FAR. Tags differ between blocks and
  // sub-channels, so sets that alias in a sub-bank change the counts.
  function automatic int sweep_tag(int s, int block, int half);
    return 16 + 500 * s + 3 * block + 200 * half;
  endfunction

  function automatic bit [63:0] parity_blocks(bit odd);
    bit [63:0] blocks;
    for (int block = 0; block < 64; block++) blocks[block] = (^6'(block)) == odd;
    return blocks;
  endfunction

  // The two runs of seven are interleaved, so that each pair of ACTs lands on the same five
  // sub-banks back to back. Two ACTs in three are flagged. They match no entry, so they count
  // as unmatched.
  task automatic sweep_blocks(bit [63:0] blocks);
    bit [16:0] base;
    for (int s = 0; s < sub_channels; s++) begin
      for (int block = 0; block < block_total; block++) begin
        if (!blocks[block]) continue;
        for (int j = 0; j < 7; j++) begin
          for (int half = 0; half < 2; half++) begin
            base = 17'(32 * sweep_tag(s, block, half) + (7 * block + 3 * s) % 32 + 16 * half);
            push(s, base + 17'(5 * j), 1'(block >> 5), 5'(block), (j + block) % 3 != 0);
          end
        end
      end
    end
  endtask

  // Rows base to base+7 of one block take eight entries that nothing frees, so every later
  // detection is a duplicate or lost. NEAR and FAR must both reach THRESHOLD.
  task automatic fill_tables(bit [16:0] base, bit rank, bit [4:0] bank);
    for (int s = 0; s < sub_channels; s++) begin
      set_returns(s, 2, 6, 1);
      push(s, base + 2, rank, bank);
      push(s, base + 5, rank, bank);
      push(s, base + 3, rank, bank);
    end
    wait_directed();
    settle();
    for (int s = 0; s < sub_channels; s++) begin
      if (model.subch[s].occupancy_min() != TABLE_ENTRIES) fail($sformatf("bench: sub-channel %0d table not full", s));
    end
  endtask

  // Every set loses a detection, keeps its counts over one window end and is empty after
  // the next. Blocks of even and odd parity take turns, so that a set next to a losing one
  // in any bit of its rank and bank must still start empty.
  task automatic sweep_hold(int weight);
    bit [63:0] even_blocks;
    bit [63:0] odd_blocks;
    even_blocks = parity_blocks(0);
    odd_blocks  = parity_blocks(1);

    write_register(ADDR_CREDITS, 0);
    quiet_core();
    core_reset(6);
    release_core();
    set_weights(weight, weight);
    write_register(ADDR_THRESHOLD, weight);
    fill_tables(17'h1_5550, 1, 22);
    end_window();
    write_register(ADDR_THRESHOLD, 2 * weight);
    for (int s = 0; s < sub_channels; s++) set_gap(s, 1, 1);

    // window 1, even blocks lose
    sweep_blocks(even_blocks);
    sweep_blocks(even_blocks);
    sweep_blocks(odd_blocks);
    wait_directed();
    end_window();

    // window 2, both lose
    sweep_blocks(even_blocks);
    sweep_blocks(odd_blocks);
    sweep_blocks(odd_blocks);
    wait_directed();
    check_counters();
    end_window();

    // windows 3 to 5, each parity alone
    sweep_blocks(odd_blocks);
    wait_directed();
    end_window();
    sweep_blocks(even_blocks);
    wait_directed();
    end_window();
    sweep_blocks(odd_blocks);
    wait_directed();
    check_counters();
    for (int s = 0; s < sub_channels; s++) begin
      $display("hold sweep: sub-channel %0d ACTs %0d flagged %0d lost %0d stalls %0d unmatched %0d", s,
               model.counter(s, EVT_ACT), model.counter(s, EVT_FLAGGED), model.counter(s, EVT_LOST),
               model.counter(s, EVT_STALL), model.counter(s, EVT_UNMATCHED));
    end
  endtask

  // Detections of the eight table rows and of rows one bit away from them in rank, bank or
  // row, with every add reaching THRESHOLD. A row in the table is a duplicate, any other is lost.
  task automatic sweep_duplicates(bit [16:0] base, bit rank, bit [4:0] bank);
    bit [16:0] victim;
    for (int s = 0; s < sub_channels; s++) begin
      for (int k = 0; k < table_size; k++) begin
        victim = base + 17'(k);
        push(s, victim + 1, rank, bank);
        push(s, victim + 1, !rank, bank);
        for (int j = 0; j < 5; j++) push(s, victim + 1, rank, bank ^ 5'(1 << j));
        for (int j = 3; j < 17; j++) push(s, (victim ^ 17'(1 << j)) + 1, rank, bank);
      end
    end
    wait_directed();
  endtask

  // The table is filled eight times with its rows shifted by one each time, so that
  // detections from every sub-bank meet every entry, and each row is detected again.
  task automatic sweep_entries(bit [16:0] base, bit rank, bit [4:0] bank);
    bit [16:0] victim;
    set_weights(93, 93);
    write_register(ADDR_THRESHOLD, 93);
    for (int turn = 0; turn < table_size; turn++) begin
      quiet_core();
      core_reset(5);
      release_core();
      fill_tables(base + 17'(turn), rank, bank);
      for (int s = 0; s < sub_channels; s++) begin
        for (int k = 0; k < table_size; k++) begin
          victim = base + 17'(turn + k);
          push(s, victim + 1, rank, bank);
          push(s, victim + 1, rank, bank ^ 5'(1 << (turn % 5)));
          push(s, (victim ^ 17'(1 << (turn + 3))) + 1, rank, bank);
        end
      end
      wait_directed();
      check_counters(8'hFF, 1);
    end
  endtask

  // Every bit of NEAR and FAR, each alone at THRESHOLD or zero below it, on fresh sets of
  // every sub-bank
  task automatic sweep_weights(bit [4:0] first_bank);
    int cases [4][3] = '{'{255, 0, 255}, '{0, 255, 255}, '{0, 0, 1}, '{170, 85, 85}};
    foreach (cases[c]) begin
      set_weights(cases[c][0], cases[c][1]);
      write_register(ADDR_THRESHOLD, cases[c][2]);
      for (int s = 0; s < sub_channels; s++) begin
        for (int j = 0; j < 8; j++) push(s, 17'(32 * (1000 + 300 * c + 7 * s) + 3 + 5 * j), 0, first_bank + 5'(3 * c));
      end
      wait_directed();
    end
  endtask

  // RUNS
  task automatic run_workload();
    int lowest;
    int permille;
    watchdog_limit = 12000;
    write_register(ADDR_THRESHOLD, 96);
    write_window(1000);
    for (int s = 0; s < 8; s++) begin
      bit [16:0] victim;
      bit        rank;
      bit [4:0]  bank;
      victim = 17'(pick(16, ROW_LAST - 16));
      rank   = 1'($urandom);
      bank   = 5'($urandom);
      gen_hot[s].push_back(make_act(victim - 1, rank, bank));
      gen_hot[s].push_back(make_act(victim + 1, rank, bank));
      gen_hot_permille[s] = 150;
      set_returns(s, 2, 6);
      set_traffic(s, 1, GEN_RANDOM, -1, 2, 2);
      strict_rate[s] = 1;
    end

    // measure over two window ends
    measure_from = boundary_first() - 200;
    measure_to   = measure_from + 2000;
    if (cycle > measure_from - 300) fail("bench: workload too late for its measurement");
    while (cycle < measure_to + 4) tick();
    lowest = 1000;
    for (int s = 0; s < 8; s++) begin
      permille = (measured[s] * 1000 + int'(measure_to - measure_from) / 2) / int'(measure_to - measure_from);
      if (permille < lowest) lowest = permille;
      if (held_offers[s] > 0) $display("note: sub-channel %0d held offers %0d cycles", s, held_offers[s]);
    end
    $display("measured ACTs per sub-channel over %0d cycles: %p", measure_to - measure_from, measured);
    $display("FIGURE act_rate_permille %0d", lowest);

    if (windows_seen < 2) fail($sformatf("bench: %0d window ends in the workload, expected 2", windows_seen));
    stop_traffic();
    settle();
    check_counters();
  endtask

  task automatic run_latency();
    int worst;
    int cases [5][5] = '{
      '{0, 2, 1, 2, 1},         // detection of r+2
      '{1, 2, 2, 0, 0},         // r+1
      '{2, 2, 2, 0, 131071},    // r-1
      '{3, 2, 0, 2, 131071},    // r-2
      '{4, 2, 2, 0, 1000}       // r-1 and r+1 together
    };
    watchdog_limit = 8000;
    worst = 0;
    for (int s = 0; s < 8; s++) set_returns(s, 2, 4, 1);
    foreach (cases[c]) begin
      int s;
      int latency;
      s = cases[c][0];
      write_register(ADDR_THRESHOLD, cases[c][1]);
      set_weights(cases[c][2], cases[c][3]);
      probe_requests[s].delete();
      push(s, 17'(cases[c][4]), 1'(c), 5'(7 * c + 3));
      wait_directed();
      tick(20);
      if (probe_requests[s].size() == 0) begin
        fail($sformatf("latency case %0d: no request", c));
        continue;
      end
      latency = int'(probe_requests[s][0] - probe_accept[s]);
      $display("latency case %0d: sub-channel %0d, %0d cycles from ACT to request", c, s, latency);
      if (latency != 9) fail($sformatf("latency case %0d: request %0d cycles after the ACT, specified 9", c, latency));
      if (c < 4 && latency > worst) worst = latency;
      if (c == 4) begin
        if (probe_requests[s].size() != 2 || probe_requests[s][1] != probe_requests[s][0] + 1) begin
          fail("latency case 4: the second request did not follow in the next cycle");
        end
      end

      // free the entries with the threshold out of reach, so returns raise nothing
      write_register(ADDR_THRESHOLD, 4095);
      set_returns(s, 2, 4);
      settle();
      set_returns(s, 2, 4, 1);
    end
    $display("FIGURE act_to_refresh_cycles %0d", worst);
    check_counters();
  endtask

  task automatic run_hammer();
    longint start;
    watchdog_limit = 14000;
    write_register(ADDR_THRESHOLD, 20);
    for (int s = 0; s < 8; s++) set_returns(s, 2, 6);
    set_returns(6, 60, 150);
    set_returns(7, 30, 60);

    // single- and double-sided, at one ACT per two cycles and per cycle
    set_gap(0, 2, 2);
    set_gap(1, 2, 2);
    set_gap(2, 1, 1);
    set_gap(3, 1, 1);
    set_gap(4, 1, 3);
    set_gap(5, 1, 2);
    set_gap(6, 1, 1);
    set_gap(7, 2, 4);
    strict_rate[0] = 1;
    strict_rate[1] = 1;
    push(0, 5000, 0, 4, 0, 160);
    hammer(1, 7000, 160, 1, 9);
    push(2, 4242, 1, 30, 0, 200);
    hammer(3, 65536, 200, 0, 0);
    for (int i = 0; i < 100; i++) begin
      push(4, 3, 0, 2);
      push(4, 131068, 0, 2);
    end
    for (int i = 0; i < 120; i++) begin
      push(5, (i % 3 == 2) ? 17'(pick(0, ROW_LAST)) : 17'(20001 + 2 * (i % 2)), 1, 1);
    end
    hammer(6, 90000, 200, 1, 31);
    for (int i = 0; i < 80; i++) begin
      push(7, 12000 - 1, 0, 5);
      push(7, 12000 + 1, 0, 5);
      push(7, 12000 - 1, 0, 6);
      push(7, 12000 + 1, 0, 6);
    end
    wait_directed();
    settle();
    check_counters();

    // back-to-back on one set after the returns have cleared the victims
    strict_rate[0] = 0;
    strict_rate[1] = 0;
    for (int s = 0; s < 4; s++) begin
      set_gap(s, 1, 1);
      hammer(s, 40000 + 8 * s, 60, 0, 12);
    end
    wait_directed();
    settle();
    check_counters();

    // OFFERS IN EVERY CYCLE
    // Random rows of one sub-bank on every sub-channel, which hold each to one ACT in two
    // cycles, until each has counted more than 2048 ACTs and 2048 stall cycles. The carry
    // into bit 11 of events 0 and 6 is then read back.
    start = cycle;
    for (int s = 0; s < 8; s++) begin
      gen_set[s] = 11'(s);
      set_traffic(s, 1, GEN_LANE, -1, 1, 1);
    end
    while (!counts_past(EVT_ACT, 2100) || !counts_past(EVT_STALL, 2100)) tick();
    stop_traffic();
    for (int s = 0; s < 8; s++) begin
      $display("note: sub-channel %0d after %0d cycles of offers: ACTs %0d stalls %0d", s, cycle - start,
               model.counter(s, EVT_ACT), model.counter(s, EVT_STALL));
    end
    settle();
    check_counters();
  endtask

  function automatic bit counts_past(int e, int bound);
    for (int s = 0; s < 8; s++) begin
      if (model.counter(s, e) <= bound) return 0;
    end
    return 1;
  endfunction

  task automatic run_rows();
    watchdog_limit = 16000;

    // EDGE ROWS
    write_register(ADDR_THRESHOLD, 2);
    set_weights(2, 2);
    for (int s = 0; s < 8; s++) begin
      set_returns(s, 2, 4, 0, 1);
      serial[s] = 1;
    end
    push(0, 0, 0, 0);
    push(1, 1, 1, 5);
    push(2, 2, 0, 31);
    push(3, 131071, 1, 0);
    push(4, 131070, 0, 17);
    push(5, 131069, 1, 17);
    push(6, 0, 1, 31);
    push(6, 131071, 1, 31);
    push(7, 3, 0, 8);
    wait_directed();
    settle();
    check_counters();

    // SMALLER WAY EVICTED, FLOOR TAKEN FROM IT
    // Rows x = {tag, 2'b01, 3'b101} of rank 0 bank 3 share one set, reached as r+1 from r = x-1.
    write_register(ADDR_THRESHOLD, 55);
    set_weights(5, 1);
    set_returns(0, 2, 4, 1);
    for (int i = 0; i < 10; i++) push(0, {12'd100, 5'b01101} - 1, 0, 3);   // A to 50 in way 1
    for (int i = 0; i < 4; i++) push(0, {12'd200, 5'b01101} - 1, 0, 3);    // B to 20 in way 0
    push(0, {12'd300, 5'b01101} - 1, 0, 3);                                  // C evicts B, floor 20
    push(0, {12'd100, 5'b01101} - 1, 0, 3);                                  // A hits, 55 detects
    push(0, {12'd200, 5'b01101} - 1, 0, 3);                                  // B misses, evicts C
    push(0, {12'd400, 5'b01101} - 1, 0, 3);
    push(0, {12'd100, 5'b01101} - 1, 0, 3);                                  // A again, duplicate
    wait_directed();

    // A cleared row restarts from zero with a raised floor
    write_register(ADDR_THRESHOLD, 200);
    set_returns(1, 2, 4);
    for (int i = 0; i < 9; i++) push(1, {12'd7, 5'b10010} - 1, 1, 20);     // A to 45 in way 1
    for (int i = 0; i < 8; i++) push(1, {12'd9, 5'b10010} - 1, 1, 20);     // B to 40 in way 0
    push(1, {12'd11, 5'b10010} - 1, 1, 20);                                 // C evicts B, floor 40
    wait_directed();
    write_register(ADDR_THRESHOLD, 60);
    for (int i = 0; i < 3; i++) push(1, {12'd7, 5'b10010} - 1, 1, 20);     // A reaches 60
    wait_directed();
    settle();
    for (int i = 0; i < 12; i++) push(1, {12'd7, 5'b10010} - 1, 1, 20);    // after the clear, 12 adds to 60
    wait_directed();
    settle();
    check_counters();

    // RANDOM ROWS INTO ONE SET
    write_register(ADDR_THRESHOLD, 40);
    set_weights(3, 1);
    for (int s = 0; s < 8; s++) serial[s] = 0;
    set_returns(6, 2, 6, 0, 1);
    set_returns(7, 2, 6, 0, 1);
    gen_set[6] = {1'b1, 5'd9, 2'd2, 3'd5};
    gen_set[7] = {1'b0, 5'd22, 2'd0, 3'd0};
    set_traffic(6, 1, GEN_SET, 200, 1, 2);
    set_traffic(7, 1, GEN_SET, 200, 2, 2);
    settle();
    check_counters();
  endtask

  task automatic run_saturate();
    watchdog_limit = 16000;
    write_register(ADDR_THRESHOLD, 4095);
    set_weights(255, 255);
    for (int s = 0; s < 8; s++) set_returns(s, 2, 6);

    hammer(0, 30000, 60, 0, 1);
    set_returns(1, 200, 300);
    push(1, 600, 1, 2, 0, 60);
    set_returns(2, 2, 6, 0, 1);
    gen_set[2] = {1'b0, 5'd4, 2'd3, 3'd2};
    set_traffic(2, 1, GEN_SET, 120, 2, 2);
    hammer(4, 131069, 40, 1, 31);
    wait_directed();
    settle();

    // a miss evicting a way at 3060 starts the new row at 3315
    write_register(ADDR_THRESHOLD, 3315);
    set_returns(3, 2, 4, 1);
    serial[3] = 1;
    for (int i = 0; i < 12; i++) push(3, {12'd50, 5'b00110} - 1, 1, 6);   // A to 3060
    for (int i = 0; i < 13; i++) push(3, {12'd60, 5'b00110} - 1, 1, 6);   // B to 3315, detects
    push(3, {12'd70, 5'b00110} - 1, 1, 6);                                  // C starts at 3315
    push(3, {12'd80, 5'b00110} - 1, 1, 6);
    wait_directed();
    settle();
    check_counters();

    // EVERY SUB-BANK TO SATURATION
    // Sixteen rows per sub-channel, in every sub-bank, climb by 255 to 4095 and are then
    // lost to a full table at each add.
    serial[3] = 0;
    quiet_core();
    core_reset(6);
    release_core();
    write_register(ADDR_THRESHOLD, 255);
    fill_tables(17'h0_AAA8, 1, 9);
    write_register(ADDR_THRESHOLD, 4095);
    for (int round = 0; round < ladder_rounds; round++) begin
      for (int s = 0; s < sub_channels; s++) begin
        for (int j = 0; j < 4; j++) push(s, 17'(32 * (2000 + 40 * s) + 3 + 5 * j), 0, 5'(12 + s));
      end
    end
    wait_directed();
    check_counters();
  endtask

  // Arm an injection, write it with an add to the set of row target, then read it back
  task automatic inject(int s, bit [1:0] field, bit [16:0] target, bit rank, bit [4:0] bank);
    write_register(ADDR_ERRINJ, {1'b1, 20'd0, 3'(s), 2'd0, field, 1'b0, target[2:0]});
    push(s, target + 1, rank, bank);
  endtask

  task automatic run_errinj();
    int        s;
    bit [16:0] a;
    bit [16:0] b;
    bit [16:0] c;
    watchdog_limit = 20000;
    write_register(ADDR_THRESHOLD, 30);
    for (int s = 0; s < 8; s++) begin
      set_returns(s, 2, 6);
      serial[s] = 1;
    end

    // WAY 0, sub-channel 0, sub-bank 3
    a = {12'd10, 5'b00011};
    b = {12'd20, 5'b00011};
    c = {12'd30, 5'b00011};
    push(0, a + 1, 0, 1, 0, 3);      // A to 6 in way 1
    push(0, b + 1, 0, 1, 0, 2);      // B to 4 in way 0
    wait_directed();
    inject(0, FIELD_WAY0, b, 0, 1);  // B written to 6, way 0 parity inverted
    push(0, a + 1, 0, 1);            // way 0 reads bad: count and floor 30
    push(0, c + 1, 0, 1);            // C misses, starts at 32
    push(0, b + 1, 0, 1);            // B in way 0 at 30, now 32
    wait_directed();

    // WAY 1, sub-channel 1, sub-bank 6; a first add on equal counts lands in way 1
    a = {12'd5, 5'b01110};
    inject(1, FIELD_WAY1, a, 1, 2);
    push(1, a + 1, 1, 2);
    push(1, {12'd6, 5'b01110} + 1, 1, 2);
    wait_directed();
    a = {12'd5, 5'b10110};
    inject(1, FIELD_WAY0, a, 1, 2);
    push(1, a + 1, 1, 2);            // way 1 (tag 5) is intact, no detection
    push(1, a + 1, 1, 2);
    push(1, {12'd0, 5'b10110} + 1, 1, 2);
    wait_directed();

    // FLOOR, sub-channel 2, sub-bank 0
    a = {12'd40, 5'b01000};
    b = {12'd41, 5'b01000};
    push(2, a + 1, 0, 9, 0, 3);
    push(2, b + 1, 0, 9, 0, 2);
    wait_directed();
    inject(2, FIELD_FLOOR, a, 0, 9);
    push(2, a + 1, 0, 9);            // floor reads bad and becomes 30
    push(2, {12'd42, 5'b01000} + 1, 0, 9);
    wait_directed();

    // NONE, sub-channel 3
    a = {12'd3, 5'b00101};
    push(3, a + 1, 1, 0, 0, 2);
    wait_directed();
    inject(3, FIELD_NONE, a, 1, 0);
    push(3, a + 1, 1, 0, 0, 2);
    wait_directed();

    // a second arming replaces the first
    write_register(ADDR_ERRINJ, {1'b1, 20'd0, 3'd4, 2'd0, FIELD_WAY0, 1'b0, 3'd1});
    a = {12'd8, 5'b11001};
    b = {12'd8, 5'b11010};
    inject(4, FIELD_FLOOR, b, 0, 3);
    push(4, a + 1, 0, 3, 0, 2);      // sub-bank 1 is not armed any more
    push(4, b + 1, 0, 3, 0, 2);
    push(4, {12'd9, 5'b11010} + 1, 0, 3);
    wait_directed();

    // any set of the sub-bank takes the injection; other sets stay clean
    a = {12'd1, 5'b00100};
    b = {12'd2, 5'b01100};
    push(5, b + 1, 1, 4, 0, 2);
    wait_directed();
    inject(5, FIELD_WAY1, a, 1, 4);
    push(5, b + 1, 1, 4);
    push(5, a + 1, 1, 4);
    push(5, a + 1, 1, 4);
    wait_directed();

    // every sub-bank, every field, on the last two sub-channels
    for (int k = 0; k < 8; k++) begin
      s = 6 + k % 2;
      a = {12'(k + 100), 2'(k), 3'(k)};
      push(s, a + 1, 0, 5'(k), 0, 2);
      wait_directed();
      inject(s, 2'(k % 3), a, 0, 5'(k));
      push(s, a + 1, 0, 5'(k));
      push(s, {12'(k + 200), 2'(k), 3'(k)} + 1, 0, 5'(k));
      wait_directed();
    end

    // A MISS ON EACH BAD FIELD, EVERY SUB-BANK OF SUB-CHANNEL 0
    // Each case has a fresh rank 1 bank, and the injecting write leaves the row in way 1 at
    // NEAR. The miss that reads the bad field starts at THRESHOLD plus NEAR. A second miss
    // follows in the next cycle and is forwarded. After a bad floor it evicts the row below
    // THRESHOLD, and must still start at THRESHOLD plus NEAR.
    serial[0] = 0;
    set_gap(0, 1, 1);
    for (int k = 0; k < 8; k++) begin
      for (int f = 0; f < 3; f++) begin
        a = {12'(300 + k), 2'(f), 3'(k)};
        inject(0, 2'(f), a, 1, 5'(8 * f + k));
        push(0, {12'(700 + k), 2'(f), 3'(k)} + 1, 1, 5'(8 * f + k));
        push(0, {12'(900 + k), 2'(f), 3'(k)} + 1, 1, 5'(8 * f + k));
        wait_directed();
      end
    end
    settle();
    check_counters();
  endtask

  task automatic run_table();
    watchdog_limit = 45000;

    // ZERO CREDITS
    write_register(ADDR_CREDITS, 0);
    quiet_core();
    core_reset(6);
    release_core();
    write_register(ADDR_THRESHOLD, 10);
    for (int s = 0; s < 8; s++) set_returns(s, 2, 6);

    // four pairs fill the table, a fifth pair is lost
    for (int k = 0; k < 5; k++) push(0, 17'(1000 + 100 * k), 0, 2, 0, 5);
    wait_directed();
    push(0, 1400, 0, 2);             // lost again
    push(0, 1000, 0, 2);             // duplicates
    wait_directed();

    // a waiting entry freed by a flagged ACT is never sent; the lost row retries
    push(0, 999, 0, 2, 1);
    push(0, 1400, 0, 2);
    push(0, 50000, 0, 2, 1);         // unmatched
    wait_directed();

    // HOLD OVER WINDOW ENDS
    // The table stays full, so every detection below is lost unless an entry is freed first.
    // Window 0: each of these sets loses a detection.
    push(0, 1500, 0, 2, 0, 5);       // 1499 and 1501 at 10
    push(0, 2500, 0, 2, 0, 5);       // 2499 and 2501 at 10
    push(0, 2499, 0, 2);             // 2499 cleared
    push(0, 2498, 0, 2);             // 2499 at 2 raises nothing, and its set stays held
    push(0, 3500, 0, 2, 0, 5);       // 3499 and 3501 at 10
    push(0, 1001, 0, 2, 1);          // frees an entry
    push(0, 3502, 0, 2);             // 3501 at 12 takes it, still held
    push(0, 3502, 0, 2);             // 3501 at 14 is a duplicate, still held
    push(2, 2000, 0, 0, 0, 4);       // 1999 and 2001 at 8, nothing to hold
    wait_directed();
    end_window();

    // window 1: held sets kept their counts, the others restarted
    push(0, 1500, 0, 2);             // 1499 and 1501 at 12, lost and held again
    push(0, 2498, 0, 2, 0, 4);       // 2499 at 10, lost and held again
    push(0, 3502, 0, 2);             // 3501 at 16, a duplicate
    push(2, 2000, 0, 0, 0, 3);       // 6, nothing
    wait_directed();
    check_counters(8'h05);
    end_window();

    // window 2: only the sets held in window 1 were kept
    push(0, 3502, 0, 2);             // 3501 at 2
    push(0, 3500, 0, 2);             // 3499 at 2
    wait_directed();
    end_window();

    // window 3: the sets held in window 1 are back to their start state
    push(0, 1500, 0, 2, 0, 4);       // 1499 and 1501 at 8
    push(0, 1101, 0, 2, 1);          // frees an entry
    push(0, 1500, 0, 2);             // 10: one takes the entry, the other is lost
    wait_directed();

    // two detections for one free entry: which one is lost is open until the counters tell
    for (int k = 0; k < 3; k++) push(1, 17'(3000 + 100 * k), 1, 7, 0, 5);
    push(1, 0, 1, 7, 0, 5);          // row 1 only, seven entries
    push(1, 3310, 1, 7, 0, 5);
    wait_directed();
    push(1, 3311, 1, 7, 1);
    wait_directed();

    // EVERY ENTRY FREED AND TAKEN AGAIN
    // Four pairs of victims take all eight entries, which wait for want of credits. Their
    // flagged ACTs free every entry, and four pairs in the other rank must then take all
    // eight again with none lost. The rows of one round lie in disjoint sets.
    for (int round = 0; round < 2; round++) begin
      for (int s = 2; s < 8; s++) begin
        for (int k = 0; k < 4; k++) push(s, 17'(8000 + 40 * k), 1'(round), 5'(20 + s), 0, 5);
      end
      wait_directed();
      for (int s = 2; s < 8; s++) begin
        for (int k = 0; k < 4; k++) begin
          push(s, 17'(7999 + 40 * k), 1'(round), 5'(20 + s), 1);
          push(s, 17'(8001 + 40 * k), 1'(round), 5'(20 + s), 1);
        end
      end
      wait_directed();
    end
    check_counters();

    // CREDITS RUN OUT AND COME BACK
    write_register(ADDR_CREDITS, 3);
    quiet_core();
    core_reset(5);
    release_core();
    write_register(ADDR_THRESHOLD, 10);
    for (int s = 0; s < 8; s++) set_returns(s, 2, 6, 1);

    // full table with credits exhausted, then retry of lost rows once returns flow
    for (int k = 0; k < 5; k++) push(3, 17'(5000 + 100 * k), 1, 11, 0, 5);
    wait_directed();
    push(3, 5301, 1, 11, 1);         // a waiting or sent entry frees
    push(3, 5400, 1, 11);
    wait_directed();
    tick(40);
    set_returns(3, 2, 6);
    tick(100);
    push(3, 5400, 1, 11, 0, 2);
    wait_directed();

    // clearing ENABLE with requests outstanding
    set_returns(4, 150, 200);
    for (int k = 0; k < 2; k++) push(4, 17'(7000 + 100 * k), 0, 13, 0, 5);
    wait_directed();
    write_register(ADDR_ENABLE, 8'hEF);
    push(4, 7000, 0, 13, 0, 6);      // only clears now
    push(4, 7300, 0, 13, 0, 6);
    wait_directed();
    settle();
    write_register(ADDR_ENABLE, 8'hFF);
    push(4, 7300, 0, 13, 0, 6);
    wait_directed();

    // unmatched flagged ACT
    push(5, 9000, 0, 1, 1);
    push(5, 0, 1, 1, 1);
    wait_directed();
    settle();
    check_counters();

    // CREDITS 15
    // Flagged ACTs come back but credits are kept back, so exactly fifteen requests go out
    // and two entries wait until the credits return.
    write_register(ADDR_CREDITS, 15);
    quiet_core();
    core_reset(5);
    release_core();
    write_register(ADDR_THRESHOLD, 10);
    for (int s = 0; s < 8; s++) set_returns(s, 2, 6);
    credit_hold[6] = 1;
    for (int k = 0; k < 17; k++) hammer(6, 17'(20000 + 50 * k), 5, 1, 17);
    wait_directed();
    settle();
    check_counters(8'h40);
    credit_hold[6] = 0;
    settle();
    check_counters(8'h40);

    // ENABLE BITS ONE AT A TIME
    write_register(ADDR_ENABLE, 8'h55);
    for (int s = 0; s < 8; s++) hammer(s, 17'(30000 + 64 * s), 6, 0, 5'(s + 8));
    wait_directed();
    settle();
    write_register(ADDR_ENABLE, 8'hAA);
    for (int s = 0; s < 8; s++) hammer(s, 17'(40000 + 64 * s), 6, 0, 5'(s + 8));
    wait_directed();
    settle();
    write_register(ADDR_ENABLE, 8'hFF);
    check_counters();

    // EVERY SET OF EVERY SUB-BANK
    sweep_hold(93);
    write_register(ADDR_THRESHOLD, 93);
    sweep_duplicates(17'h1_5550, 1, 22);
    sweep_weights(0);
    check_counters();
    sweep_entries(17'h0_D2A8, 1, 13);
  endtask

  task automatic run_window();
    watchdog_limit = 12000;
    for (int s = 0; s < 8; s++) set_returns(s, 2, 6);

    // EXACT WINDOW LENGTH
    // Every window end is probed across and every window inside. A timer one cycle long or
    // short per window drifts into the probes within about twenty windows.
    write_register(ADDR_WINDOW, 64);
    write_register(ADDR_THRESHOLD, 8);
    while (!boundary_on) tick();
    while (boundary_on) tick();
    fork
      for (int k = 0; k < 30; k++) probe_across(k % 4, 17'(20000 + 100 * k), 1'(k), 5'(k));
      for (int k = 0; k < 30; k++) begin
        probe_inside(4 + k % 4, 17'(60000 + 100 * k), 1'(k), 5'(k));
        while (!boundary_on) tick();
        while (boundary_on) tick();
      end
    join

    // HAMMERING ACROSS WINDOW ENDS
    // Written straight after a window end, while the count is far below both lengths
    while (!boundary_on) tick();
    while (boundary_on) tick();
    axi_write(ADDR_WINDOW, 400, 4'hF, 0, 0, 0);
    write_register(ADDR_THRESHOLD, 24);
    gen_hot[2].push_back(make_act(30000, 0, 3));
    gen_hot[2].push_back(make_act(30002, 0, 3));
    gen_hot_permille[2] = 300;
    set_traffic(2, 1, GEN_BANKS, -1, 2, 3);
    gen_hot[5].push_back(make_act(50000, 1, 3));
    gen_hot[5].push_back(make_act(50002, 1, 3));
    gen_hot_permille[5] = 1000;
    set_traffic(5, 1, GEN_RANDOM, -1, 6, 10);
    gen_hot[6].push_back(make_act(70001, 0, 30));
    gen_hot_permille[6] = 1000;
    set_traffic(6, 1, GEN_RANDOM, -1, 5, 9);

    // eleven ACTs per window stay below the threshold, thirteen cross it
    for (int w = 0; w < 3; w++) begin
      hammer(0, 10000, 11, 0, 0);
      hammer(1, 20000, 13, 1, 1);
      push(3, 100, 0, 8, 0, 11);

      // Each of these victims is the only row of its sub-bank that these ACTs write, so
      // it is the last word written there when the window ends
      hammer(4, 40005, 11, 0, 4);
      hammer(7, 70002, 11, 1, 9);
      wait_taken(0);
      wait_taken(1);
      wait_taken(3);
      wait_taken(4);
      wait_taken(7);
      while (!boundary_on) tick();
      while (boundary_on) tick();
    end

    // a window length below the count ends the window at once
    while (near_window_end(cycle, 150) || cycle - base_high < 130) tick();
    hammer(0, 10000, 10, 0, 0);
    wait_taken(0);
    quiet_core();
    write_register(ADDR_WINDOW, 80);
    while (boundary_on) tick();
    write_register(ADDR_WINDOW, 5000);
    release_core();
    hammer(0, 10000, 11, 0, 0);
    wait_taken(0);

    // WINDOW 0 and 1 end a window in every cycle, which clears every set within two cycles
    for (int value = 0; value < 2; value++) begin
      hammer(4, 17'(11000 + 100 * value), 10, 1, 6);
      wait_taken(4);
      quiet_core();
      write_register(ADDR_WINDOW, value);
      tick(12);
      write_register(ADDR_WINDOW, 5000);
      while (boundary_on) tick();
      release_core();
      hammer(4, 17'(11000 + 100 * value), 11, 1, 6);
      wait_taken(4);
    end
    stop_traffic();
    settle();
    check_counters();

    // EVERY UPPER WORD ADDRESS ACROSS A WINDOW END
    // Each window takes the next rank and upper two bank bits, which form the upper four
    // bits of the word address, on every sub-channel. Its three ACTs leave a row at the
    // weight in the set that each sub-bank writes last, and the same ACTs after the window
    // end must count those rows from zero again.
    set_weights(4, 4);
    write_register(ADDR_THRESHOLD, 6);
    while (cycle - base_high < 200) tick();
    write_window(100);
    for (int group = 0; group <= 16; group++) begin
      while (!boundary_on) tick();
      while (boundary_on) tick();
      for (int s = 0; s < 8; s++) begin
        if (group > 0) last_writes(s, group - 1);
        if (group < 16) last_writes(s, group);
      end
      for (int s = 0; s < 8; s++) wait_taken(s);
    end
    settle();
    check_counters();
  endtask

  // ACTs at rows 32m+2, 32m+38 and 32m+64, in this order, add once to each of twelve
  // rows. In every sub-bank the set written last holds one of those rows, also where the
  // last update there is a clear.
  task automatic last_writes(int s, int group);
    bit        rank;
    bit [4:0]  bank;
    bit [16:0] base;
    rank = 1'(group >> 3);
    bank = {3'(group), 2'(s)};
    base = 17'(32 * (40 + 4 * s));
    push(s, base + 2, rank, bank);
    push(s, base + 38, rank, bank);
    push(s, base + 64, rank, bank);
  endtask

  task automatic run_core_reset();
    watchdog_limit = 16000;
    write_register(ADDR_CREDITS, 6);
    write_register(ADDR_THRESHOLD, 16);
    write_window(900);
    for (int s = 0; s < 8; s++) begin
      gen_hot[s].push_back(make_act(17'(2000 + 1000 * s), 0, 5'(s)));
      gen_hot[s].push_back(make_act(17'(2002 + 1000 * s), 0, 5'(s)));
      gen_hot_permille[s] = 300;
      set_returns(s, (s % 2) ? 40 : 2, (s % 2) ? 80 : 6);
      set_traffic(s, 1, GEN_RANDOM, -1, 2, 3);
    end
    tick(500);

    // MID-TRAFFIC RESET, REGISTERS READ WHILE THE CORE IS IN RESET
    for (int s = 0; s < 8; s++) first_ready_act[s] = make_act(17'(2001 + 1000 * s), 0, 5'(s));
    fork
      core_reset(30, 1);
      begin
        tick(2);
        check_register(ADDR_THRESHOLD, 0);
        check_register(ADDR_STATUS, 0);
        axi_write(ADDR_THRESHOLD, 18, 4'hF, 0, 0, 0);
      end
    join
    tick(300);
    stop_traffic();
    settle();

    // the timer restarted with the core, so its next window end is probed on the new count
    fork
      probe_across(0, 70000, 0, 9);
      probe_inside(1, 71000, 1, 9);
    join
    settle();
    check_counters();

    // STATUS is write-one-to-clear
    check_register(ADDR_STATUS);
    axi_write(ADDR_STATUS, 0);
    check_register(ADDR_STATUS);
    axi_write(ADDR_STATUS, 1, 4'b1110);
    check_register(ADDR_STATUS);
    axi_write(ADDR_STATUS, 1);
    check_register(ADDR_STATUS);
    check_config_registers();

    // CREDITS reload: six requests and no more while nothing returns
    quiet_core();
    core_reset(4);
    release_core();
    for (int s = 0; s < 8; s++) set_returns(s, 2, 6, 1);
    for (int k = 0; k < 8; k++) hammer(0, 17'(60000 + 100 * k), 8, 1, 2);
    wait_directed();
    settle();
    check_counters();
    set_returns(0, 2, 6);
    settle();
    check_counters();

    // REQUESTS AND STALLS AT THE PORT REGISTERS' RESET
    for (int s = 0; s < 8; s++) set_returns(s, 2, 6);
    settle();
    quiet_core();
    core_reset(4);
    write_register(ADDR_THRESHOLD, 2);
    set_weights(2, 1);
    for (int arrival = 2; arrival <= 5; arrival++) request_meets_reset(arrival);
    write_register(ADDR_THRESHOLD, 18);
    stalls_across_reset();
    release_core();
    settle();
    check_counters();
  endtask

  // An ACT to row 0 detects row 1 alone here, and its request reaches the port register in
  // cycle core_fall + arrival on every sub-channel. The port registers reset at edge
  // core_fall + 4, so only a request that arrives in cycle core_fall + 2 is sent, in cycle
  // core_fall + 3.
  task automatic request_meets_reset(int arrival);
    act_t   victim [8];
    act_t   request;
    longint taken;
    longint sent [8][$];
    int     matched;

    settle();
    while (near_window_end(cycle, 64)) tick();
    for (int s = 0; s < 8; s++) begin
      offer[s]          = make_act(0, 1'(s), 5'(20 + s));
      offer_on[s]       = 1;
      offer_directed[s] = 0;
      victim[s]         = make_act(1, 1'(s), 5'(20 + s), 1);
    end
    taken = cycle + 2;

    // accepted at edge k, sent at edge k + 9, so it reaches the port register in cycle k + 7
    tick(9 - arrival);
    for (int s = 0; s < 8; s++) begin
      if (offer_on[s] || last_accept[s] != taken) fail($sformatf("bench: sub-channel %0d ACT not taken at edge %0d", s, taken));
    end

    fork
      core_reset(8);
      repeat (8 + READY_LIMIT + 8) begin
        tick();
        for (int s = 0; s < 8; s++) begin
          if (vrr_valid[s] !== 1'b1) continue;
          request = make_act(vrr_row[17*s +: 17], vrr_rank[s], vrr_bank[5*s +: 5], 1);
          sent[s].push_back(cycle);
          if (request != victim[s]) begin
            fail($sformatf("sub-channel %0d: request %s at the core reset, expected %s", s, act_text(request), act_text(victim[s])));
          end
        end
      end
    join

    matched = 0;
    for (int s = 0; s < 8; s++) begin
      if ((arrival == 2) ? sent[s].size() == 1 && sent[s][0] == core_fall + 3 : sent[s].size() == 0) begin
        matched++;
      end else begin
        fail($sformatf("sub-channel %0d: request at the port register in cycle core_fall+%0d sent in %0d cycle(s)%s, expected %s", s,
                       arrival, sent[s].size(), (sent[s].size() > 0) ? $sformatf(" from core_fall+%0d", sent[s][0] - core_fall) : "",
                       (arrival == 2) ? string'("in core_fall+3 alone") : string'("none")));
      end
    end
    $display("note: request at the port register in cycle core_fall+%0d (ACT taken at edge %0d, rst_n fell in cycle %0d): %0d of 8 sub-channels as expected",
             arrival, taken, core_fall, matched);
  endtask

  // ACTs offered from cycle core_fall + start, in reset or just after it, and held until taken.
  // Event 6 counts a stall edge from the edge at which the port registers leave reset
  // (core_rise + PORT_RELEASE), one edge after the rest of the core.
  task automatic stalls_across_reset();
    int        start [8] = '{4, 7, 9, 10, 11, 12, 13, 14};
    longint    fall;
    longint    first_edge [8];
    longint    counted_from;
    longint    expected [8];
    bit [31:0] seen;

    settle();
    while (near_window_end(cycle, 64)) tick();
    fall = cycle;
    fork
      core_reset(10);
      while (cycle < fall + 14) begin
        for (int s = 0; s < 8; s++) begin
          if (cycle + 1 != fall + start[s]) continue;
          offer[s]          = make_act(17'(3000 + 40 * s), 0, 5'(s));
          offer_on[s]       = 1;
          offer_directed[s] = 0;
          through_reset[s]  = 1;
          first_edge[s]     = cycle + 2;
        end
        tick();
      end
    join

    counted_from = core_rise + PORT_RELEASE;
    for (int s = 0; s < 8; s++) begin
      if (offer_on[s]) fail($sformatf("sub-channel %0d: ACT held across the core reset not taken", s));
      expected[s] = last_accept[s] - ((first_edge[s] > counted_from) ? first_edge[s] : counted_from);
      if (expected[s] < 0) expected[s] = 0;
    end

    drain();
    for (int s = 0; s < 8; s++) begin
      axi_read(ADDR_EVENTS + 12'(32 * s + 4 * EVT_STALL), seen);
      $display("note: sub-channel %0d act_valid from edge %0d, taken at edge %0d, rst_n rose in cycle %0d, EVENT 6 reads %0d, expected %0d",
               s, first_edge[s], last_accept[s], core_rise, seen, expected[s]);
      if (seen !== 32'(expected[s])) begin
        fail($sformatf("EVENT[%0d][6] reads %0d, expected %0d (act_valid from edge %0d, taken at edge %0d, counted from edge %0d)",
                       s, seen, expected[s], first_edge[s], last_accept[s], counted_from));
      end
      if (model.subch[s].stalls != expected[s]) fail($sformatf("bench: sub-channel %0d model counts %0d stalls", s, model.subch[s].stalls));
    end
    undrain();
  endtask

  task automatic run_axi_reset();
    longint old_first;
    longint old_last;
    int     release_gaps [7] = '{0, 2, 8, 10, 20, 40, -8};
    watchdog_limit = 16000;
    write_register(ADDR_THRESHOLD, 40);
    write_window(3000);
    write_register(ADDR_CREDITS, 6);
    for (int s = 0; s < 8; s++) set_returns(s, 2, 6);
    set_returns(1, 2, 6, 1);
    set_returns(2, 2, 6, 1);

    hammer(0, 11000, 15, 0, 4);      // victim at 30
    hammer(1, 12000, 20, 1, 5);      // sent, never returned
    for (int k = 0; k < 6; k++) hammer(2, 17'(13000 + 100 * k), 20, 0, 6);
    wait_directed();
    settle();
    write_register(ADDR_THRESHOLD, 3000);

    // cold traffic, insensitive to the change of THRESHOLD, with AXI transfers in progress
    for (int s = 3; s < 8; s++) set_traffic(s, 1, GEN_RANDOM, -1, 2, 3);
    tick(100);
    axi_write_start(ADDR_CREDITS, 9, 4'hF, 1, 20, 0);
    axi_read_start(ADDR_WINDOW, 30);
    tick(8);
    old_first = boundary_first();
    old_last  = boundary_last();
    axi_reset(5, 1);
    check_config_registers();
    tick(100);
    stop_traffic();
    settle();
    check_counters();

    // the core runs with THRESHOLD 2048 and still holds its counts and table
    hammer(0, 11000, 10, 0, 4);      // 50, no detection
    wait_directed();
    write_register(ADDR_THRESHOLD, 60);
    hammer(0, 11000, 5, 0, 4);       // 60 detects
    hammer(1, 12000, 10, 1, 5);      // 60 again, a duplicate
    wait_directed();
    set_returns(2, 2, 6);
    set_returns(1, 2, 6);
    settle();
    check_counters();

    // WINDOW is back at its reset value in the timer too, so the end due before the reset
    // does not come
    if (cycle + 200 > old_first) fail("bench: AXI reset run too slow for its window probe");
    probe_groups(3, 14000, 1, 7, old_first - 60, old_first, old_last + 1, old_last + 60);
    settle();
    check_counters();

    // A CORE RESET INSIDE AN AXI RESET
    quiet_core();
    clear_status();
    while (axi_clk) tick();          // axi_rst_n falls ahead of an axi_clk rising edge
    fork
      axi_reset(10);
      begin
        tick(4);
        core_reset(6);
      end
    join
    status_after_resets("rst_n low for 6 cycles inside a 20-cycle AXI reset");
    release_core();

    // RELEASE ORDER
    foreach (release_gaps[i]) release_in_order(release_gaps[i]);
    settle();
    check_counters();
  endtask

  // Both resets held 10 cycles from a cleared STATUS stand in for power-up, because the
  // core reset sets the bit whatever it held before. A negative gap releases axi_rst_n first.
  task automatic release_in_order(int gap);
    if (gap % 2 != 0) fail($sformatf("bench: release gap %0d is not a whole number of axi_clk cycles", gap));
    quiet_core();
    clear_status();
    fork
      axi_reset((gap < 0) ? 5 : 5 + gap / 2);
      core_reset((gap < 0) ? 10 - gap : 10);
    join
    status_after_resets({"both resets, ", release_text(gap)});
    release_core();
  endtask

  task automatic run_axi();
    bit [11:0] unmapped [10] = '{12'h01C, 12'h020, 12'h040, 12'h080, 12'h0FC, 12'h200, 12'h204, 12'h3FC,
                                 12'h800, 12'hFFC};
    watchdog_limit = 12000;

    // RESET VALUES
    check_config_registers();
    for (int i = 0; i < 64; i++) check_register(ADDR_EVENTS + 12'(4 * i));

    // READ AND WRITE, EVERY ORDER
    for (int order = 0; order < 3; order++) begin
      axi_write(ADDR_ENABLE, 32'hFFFF_FF5A, 4'hF, order, 1, 0);
      check_register(ADDR_ENABLE);
      axi_write(ADDR_THRESHOLD, 32'hFFFF_FFFF, 4'hF, order, 3, 2);
      check_register(ADDR_THRESHOLD, 3);
      axi_write(ADDR_WEIGHTS, 32'hFFFF_A5C3, 4'hF, order, 0, 4);
      check_register(ADDR_WEIGHTS);
      axi_write(ADDR_CREDITS, 32'hFFFF_FFF0 | order, 4'hF, order, 2, 1);
      check_register(ADDR_CREDITS, 4);
      axi_write(ADDR_ERRINJ, 32'h7FFF_FFFF, 4'hF, order, 0, 0);
      check_register(ADDR_ERRINJ);
      axi_write(ADDR_ERRINJ, 32'h1234_5678, 4'hF, order, 1, 3);
      check_register(ADDR_ERRINJ, 1);
    end
    axi_write(ADDR_WINDOW, 32'hDEAD_BEEF);
    check_register(ADDR_WINDOW);

    // WSTRB
    axi_write(ADDR_WINDOW, 32'h1122_3344);
    axi_write(ADDR_WINDOW, 32'hAABB_CCDD, 4'b0101);
    check_register(ADDR_WINDOW);
    axi_write(ADDR_WINDOW, 32'h5566_7788, 4'b1010);
    check_register(ADDR_WINDOW);
    axi_write(ADDR_WINDOW, 32'h0000_0000, 4'b0000);
    check_register(ADDR_WINDOW);
    axi_write(ADDR_THRESHOLD, 32'h0000_0ABC, 4'b0001);
    check_register(ADDR_THRESHOLD);
    axi_write(ADDR_THRESHOLD, 32'h0000_0ABC, 4'b0010);
    check_register(ADDR_THRESHOLD);
    axi_write(ADDR_ERRINJ, 32'h8000_0000, 4'b0111);      // GO not written
    check_register(ADDR_ERRINJ);
    axi_write(ADDR_ERRINJ, 32'h0000_0735, 4'b0001);
    check_register(ADDR_ERRINJ);

    // STATUS
    check_register(ADDR_STATUS);
    axi_write(ADDR_STATUS, 32'hFFFF_FFFE);
    check_register(ADDR_STATUS);
    axi_write(ADDR_STATUS, 32'h0000_0001, 4'b1110);
    check_register(ADDR_STATUS);
    axi_write(ADDR_STATUS, 32'h0000_0001, 4'b0001);
    check_register(ADDR_STATUS);

    // UNMAPPED AND READ-ONLY ADDRESSES
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], 32'hFFFF_FFFF);
      check_register(unmapped[i]);
    end
    axi_write(ADDR_EVENTS + 12'h04, 32'h1234_5678);
    axi_write(ADDR_EVENTS + 12'hFC, 32'hFFFF_FFFF);
    check_register(ADDR_EVENTS + 12'h04);
    check_register(ADDR_EVENTS + 12'hFC);
    check_config_registers();

    // A READ BESIDE A WRITE, BACK-PRESSURE ON B AND R
    for (int i = 0; i < 6; i++) begin
      axi_write_start(ADDR_WEIGHTS, $urandom, 4'hF, i % 3, i % 2, 3 + i);
      axi_read_start(ADDR_CREDITS, 5 - i);
      while (wr_active || rd_active) tick();
      if (rd_result !== model.read(ADDR_CREDITS)) fail($sformatf("CREDITS reads %08h beside a write", rd_result));
      check_register(ADDR_WEIGHTS, 6);
    end

    // EVENT COUNTERS
    axi_write(ADDR_ERRINJ, 32'h0000_0000);
    write_register(ADDR_ENABLE, 32'hFF);
    write_register(ADDR_THRESHOLD, 20);
    write_register(ADDR_WEIGHTS, 32'h0102);
    write_window(32'h0100_0000);
    for (int s = 0; s < 8; s++) begin
      gen_hot[s].push_back(make_act(17'(500 + 7 * s), 1, 5'(3 * s)));
      gen_hot_permille[s] = 400;
      set_returns(s, 2, 20);
      set_traffic(s, 1, GEN_RANDOM, 100, 1, 3);
    end
    settle();
    check_counters();
    for (int i = 0; i < 64; i++) check_register(ADDR_EVENTS + 12'(4 * i));
  endtask

  // Random configuration, traffic and events, each drawn from the seed
  task automatic run_random();
    int phases;
    int s;
    bit [16:0] a;
    watchdog_limit = 40000;
    phases = 7;
    for (int phase = 0; phase < phases; phase++) begin
      int threshold;
      int near_weight;
      int far_weight;

      // a flagged ACT adds less than a threshold's worth, so returns cannot feed on themselves
      near_weight = pick(0, 4);
      far_weight  = pick(0, 2);
      threshold   = ($urandom_range(9) == 0) ? 4095 : pick(4 * (2 * near_weight + 2 * far_weight) + 4, 160);
      write_register(ADDR_THRESHOLD, threshold);
      set_weights(near_weight, far_weight);
      write_register(ADDR_ENABLE, ($urandom_range(3) == 0) ? 8'($urandom) | 8'h11 : 8'hFF);
      if ($urandom_range(2) == 0) write_window(pick(600, 1400));
      if ($urandom_range(3) == 0) write_register(ADDR_CREDITS, pick(1, 8));

      for (s = 0; s < 8; s++) begin
        gen_hot[s].delete();
        for (int k = pick(0, 3); k > 0; k--) gen_hot[s].push_back(make_act(17'(pick(0, ROW_LAST)), 1'($urandom), 5'($urandom)));
        gen_hot_permille[s] = pick(0, 600);
        gen_set[s] = 11'($urandom);
        set_traffic(s, $urandom_range(5) != 0, $urandom_range(3), pick(40, 250), pick(1, 2), pick(2, 5));
        window_shy[s] = gen_kind[s] != GEN_RANDOM || gen_hot_permille[s] > 300;

        // Sets that take many rows raise their floors to the threshold, and returns into them
        // would detect again without end, so their refreshes are not returned.
        if (gen_kind[s] == GEN_SET || gen_kind[s] == GEN_BANKS) begin
          set_returns(s, 2, 8, 0, 1);
        end else begin
          case ($urandom_range(3))
            0: set_returns(s, 2, 8);
            1: set_returns(s, 30, 120);
            2: set_returns(s, 2, 8, 1);
            default: set_returns(s, 1, 3);
          endcase
        end
      end

      // an event in the middle of the traffic
      tick(pick(100, 300));
      case ($urandom_range(5))
        0: begin
          for (s = 0; s < 8; s++) first_ready_act[s] = generate_act(s);
          core_reset(pick(4, 10), $urandom_range(1));
        end
        1: begin
          s = pick(0, 7);
          if (model.enable_bits[s]) begin
            a = 17'(pick(8, ROW_LAST - 8));
            write_register(ADDR_ERRINJ, {1'b1, 20'd0, 3'(s), 2'd0, 2'($urandom), 1'b0, a[2:0]});
            directed[s].push_front(make_act(a + 1, 0, 0));
            directed[s].push_front(make_act(a + 1, 0, 0));
            candidate_on[s] = 0;
          end
        end
        2: check_counters();
        default: ;
      endcase
      settle();
      for (s = 0; s < 8; s++) if (!sched_drop[s]) set_returns(s, 2, 8);
      settle();
      if (phase % 2 == 1) check_counters();
      if ($urandom_range(4) == 0) begin
        // WINDOW returns to its reset value, so no window end may be near
        while (near_window_end(cycle, 100)) tick();
        quiet_core();
        axi_reset(pick(4, 8), 1);
        check_config_registers();
        release_core();
      end
    end
    check_counters();
  endtask

  // MAIN
  initial begin
    rst_n          = 0;
    axi_rst_n      = 0;
    act_valid      = 0;
    act_vrr        = 0;
    act_rank       = 0;
    act_bank       = 0;
    act_row        = 0;
    vrr_credit     = 0;
    s_axi_awaddr   = 0;
    s_axi_awvalid  = 0;
    s_axi_wdata    = 0;
    s_axi_wstrb    = 0;
    s_axi_wvalid   = 0;
    s_axi_bready   = 0;
    s_axi_araddr   = 0;
    s_axi_arvalid  = 0;
    s_axi_rready   = 0;
    scan_en        = 0;
    scan_in        = 0;
    errors         = 0;
    sub_channels   = 8;
    block_total    = 64;
    table_size     = TABLE_ENTRIES;
    ladder_rounds  = 19;
    watchdog_limit = 2000;
    core_fall      = 0;
    core_rise      = 64'h7fff_ffff_ffff;
    core_resetting = 1;
    ready_seen     = 0;
    axi_fall       = 0;
    axi_rise       = 64'h7fff_ffff_ffff;
    hold_all       = 0;
    hold_returns   = 0;
    hold_sched     = 0;
    credit_next    = 0;
    measure_from   = 0;
    measure_to     = 0;
    base_low       = 0;
    base_high      = 0;
    window_low     = 64'h7fff_ffff_ffff;
    window_high    = 64'h7fff_ffff_ffff;
    window_length  = WINDOW_RESET;
    boundary_on    = 0;
    window_fast    = 0;
    windows_seen   = 0;
    wr_active      = 0;
    rd_active      = 0;
    wr_b_held      = 0;
    rd_r_held      = 0;
    wr_aw_done     = 0;
    wr_w_done      = 0;
    rd_ar_done     = 0;
    wr_lag_count   = 0;
    wr_b_count     = 0;
    rd_r_count     = 0;
    wr_order       = 0;
    wr_lag         = 0;
    wr_delay       = 0;
    rd_delay       = 0;
    wr_address     = 0;
    wr_data        = 0;
    wr_strobe      = 0;
    rd_address     = 0;
    rd_r_data      = 0;
    rd_result      = 0;
    rd_accept_cycle = 0;
    wr_done_cycle  = 0;
    nx_awvalid     = 0;
    nx_wvalid      = 0;
    nx_bready      = 0;
    nx_arvalid     = 0;
    nx_rready      = 0;
    for (int s = 0; s < 8; s++) begin
      offer_on[s]          = 0;
      offer[s]             = '0;
      offer_directed[s]    = 0;
      candidate_on[s]      = 0;
      candidate[s]         = '0;
      candidate_directed[s] = 0;
      last_accept[s]       = -1000;
      last_insert[s]       = -1000;
      last_crowded[s]      = -1000;
      gap_min[s]           = 2;
      gap_max[s]           = 2;
      gap_now[s]           = 2;
      strict_rate[s]       = 0;
      serial[s]            = 0;
      window_shy[s]        = 0;
      first_ready_armed[s] = 0;
      first_ready_act[s]   = '0;
      first_ready_cycle[s] = -1;
      first_ready_on[s]    = 0;
      first_ready_taken[s] = -1;
      held_offers[s]       = 0;
      through_reset[s]     = 0;
      gen_on[s]            = 0;
      gen_kind[s]          = GEN_RANDOM;
      gen_left[s]          = 0;
      gen_hot_permille[s]  = 0;
      gen_set[s]           = 0;
      sched_min[s]         = 2;
      sched_max[s]         = 6;
      sched_never[s]       = 0;
      sched_drop[s]        = 0;
      credit_bound[s]      = 0;
      last_credit[s]       = -1000;
      credit_dry[s]        = 0;
      credit_usable[s]     = 0;
      usable_edges[s].delete();
      credit_hold[s]       = 0;
      credits_held[s]      = 0;
      probe_accept[s]      = 0;
      measured[s]          = 0;
      directed[s].delete();
      returns[s].delete();
      recent_flagged[s].delete();
      gen_hot[s].delete();
      sched_queue[s].delete();
      credit_edges[s].delete();
      probe_requests[s].delete();
    end

    model = new();
    model.core_reset_begin();
    fork
      bench_cycles();
    join_none

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    end

    power_up();
    case (test_name)
      "workload":   run_workload();
      "latency":    run_latency();
      "hammer":     run_hammer();
      "rows":       run_rows();
      "saturate":   run_saturate();
      "errinj":     run_errinj();
      "table":      run_table();
      "window":     run_window();
      "core_reset": run_core_reset();
      "axi_reset":  run_axi_reset();
      "axi":        run_axi();
      "random":     run_random();
      default:      fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
