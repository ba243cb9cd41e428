// Tourmalet-LSU top-level testbench

module tourmalet_lsu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import lsu_pkg::*;

  localparam int NEVER = 32'h7fff_ffff;
  localparam int LATENCY = 8;
  localparam int RESET_NS = 80;
  localparam int PCLK_NS = 10;

  // Uncommitted loads per column (Controller rules, rule 7), the commit distance of the power virus
  localparam int LIVE_LOADS = 32;

  // Run settings
  string test_name;
  real period_ns;
  int unsigned seed;
  int errors;
  int max_errors;
  bit trace;
  int cycle;
  event tick;

  // Clocks and resets
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  // PE-column ports
  logic [COLUMNS-1:0]          col_ld_valid;
  logic [COLUMNS*ADDR_W-1:0]   col_ld_addr;
  logic [COLUMNS*BE_W-1:0]     col_ld_be;
  logic [COLUMNS*ITER_W-1:0]   col_ld_iter;
  logic [COLUMNS-1:0]          col_st_valid;
  logic [COLUMNS*ADDR_W-1:0]   col_st_addr;
  logic [COLUMNS*BE_W-1:0]     col_st_be;
  logic [COLUMNS*DATA_W-1:0]   col_st_data;
  logic [COLUMNS*ITER_W-1:0]   col_st_iter;
  logic [COLUMNS-1:0]          col_rd_valid;
  logic [COLUMNS*DATA_W-1:0]   col_rd_data;

  // Controller ports
  logic                        ctl_cmt_valid;
  logic [ITER_W-1:0]           ctl_cmt_iter;
  logic                        ctl_sq_valid;
  logic [ITER_W-1:0]           ctl_sq_iter;
  logic [COLUMNS-1:0]          ctl_mis_valid;
  logic [COLUMNS*ITER_W-1:0]   ctl_mis_iter;

  // APB ports
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // Test ports
  logic                   scan_en;
  logic                   test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  tourmalet_lsu dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .col_ld_valid(col_ld_valid),
    .col_ld_addr(col_ld_addr),
    .col_ld_be(col_ld_be),
    .col_ld_iter(col_ld_iter),
    .col_st_valid(col_st_valid),
    .col_st_addr(col_st_addr),
    .col_st_be(col_st_be),
    .col_st_data(col_st_data),
    .col_st_iter(col_st_iter),
    .col_rd_valid(col_rd_valid),
    .col_rd_data(col_rd_data),
    .ctl_cmt_valid(ctl_cmt_valid),
    .ctl_cmt_iter(ctl_cmt_iter),
    .ctl_sq_valid(ctl_sq_valid),
    .ctl_sq_iter(ctl_sq_iter),
    .ctl_mis_valid(ctl_mis_valid),
    .ctl_mis_iter(ctl_mis_iter),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ---------------------------------------------------------------------------
  // Requests for the coming cycle

  typedef struct {
    bit              ld_valid;
    bit [ADDR_W-1:0] ld_addr;
    bit [BE_W-1:0]   ld_be;
    bit [ITER_W-1:0] ld_iter;
    bit              st_valid;
    bit [ADDR_W-1:0] st_addr;
    bit [BE_W-1:0]   st_be;
    bit [DATA_W-1:0] st_data;
    bit [ITER_W-1:0] st_iter;
  } column_request_t;

  column_request_t request [COLUMNS];
  bit              request_cmt_valid;
  bit [ITER_W-1:0] request_cmt_iter;
  bit              request_sq_valid;
  bit [ITER_W-1:0] request_sq_iter;

  // ---------------------------------------------------------------------------
  // Port model state

  typedef struct {
    int              cycle;
    bit [ADDR_W-1:0] addr;
    bit [BE_W-1:0]   be;
    bit [DATA_W-1:0] data;
    bit [ITER_W-1:0] iter;
    int              commit_cycle;
  } store_entry_t;

  typedef struct {
    int              cycle;
    bit [ADDR_W-1:0] addr;
    bit [BE_W-1:0]   be;
    bit [ITER_W-1:0] iter;
  } load_entry_t;

  typedef struct {
    int              cycle;
    bit [ADDR_W-1:0] addr;
    bit [ITER_W-1:0] iter;
    bit [DATA_W-1:0] data;
    bit [BE_W-1:0]   known;
    bit              check;
    int              source;
    int              forwarded;
  } load_return_t;

  typedef struct {
    int              cycle;
    bit [ITER_W-1:0] iter;
  } report_t;

  typedef struct {
    int              cycle;
    int              column;
    bit [ADDR_W-1:0] addr;
    bit [BE_W-1:0]   be;
  } fold_t;

  typedef struct {
    int              cycle;
    bit [ITER_W-1:0] iter;
  } tag_event_t;

  store_entry_t pending_stores [COLUMNS][$];
  load_entry_t  load_history [COLUMNS][$];
  load_return_t returns [COLUMNS][$];
  report_t      reports [COLUMNS][$];
  fold_t        recent_folds [$];
  tag_event_t   recent_stores [$];
  tag_event_t   unresolved [$];

  bit [DATA_W-1:0] memory_image [1 << ADDR_W];
  bit [BE_W-1:0]   memory_known [1 << ADDR_W];

  bit              commit_valid;
  bit [ITER_W-1:0] last_commit;
  bit              last_store_valid [COLUMNS];
  bit [ITER_W-1:0] last_store_iter [COLUMNS];

  // Columns whose load history overflowed since the flag was last cleared
  bit [COLUMNS-1:0] history_overflow;

  // Core state as the bench has programmed it
  bit [COLUMNS-1:0] column_enable;
  bit               mis_enable;
  bit               bist_busy;
  bit               bist_started;
  int               accept_from;
  int               ignore_until;

  // Checking switches
  bit               rules_on;
  bit               rule_banks_on;
  bit               rule_history_on;
  bit [COLUMNS-1:0] check_data;
  bit [COLUMNS-1:0] check_reports;

  // Measurements
  int latency_min;
  int latency_max;
  int loads_returned;
  int window_start;
  int window_end;
  int window_loads;
  int window_stores;
  int bytes_checked;
  int bytes_forwarded;
  int reports_checked;

  // ---------------------------------------------------------------------------
  // Helpers

  function automatic bit is_older(bit [ITER_W-1:0] a, bit [ITER_W-1:0] b);
    bit [ITER_W-1:0] distance;
    distance = b - a;
    return distance >= 1 && distance <= 127;
  endfunction

  function automatic bit not_younger(bit [ITER_W-1:0] a, bit [ITER_W-1:0] c);
    bit [ITER_W-1:0] distance;
    distance = c - a;
    return distance <= 127;
  endfunction

  function automatic int rand_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom_range(high - low, 0));
  endfunction

  function automatic bit [63:0] rand64();
    return {$urandom, $urandom};
  endfunction

  // Column k owns the words with addr[9:7] = k
  function automatic bit [ADDR_W-1:0] word_of(int column, int row, int bank);
    bit [ADDR_W-1:0] addr;
    addr[2:0] = bank[2:0];
    addr[6:3] = row[3:0];
    addr[9:7] = column[2:0];
    addr[10] = row[4];
    return addr;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= max_errors) begin
      $display("BENCH FAIL %s cycle %0d (%0.3f ns): %s", test_name, cycle, $realtime, message);
    end
    if (errors == max_errors) begin
      $display("BENCH FAIL %s: too many errors, stopping", test_name);
      $finish;
    end
  endfunction

  function automatic void rule_fail(string message);
    fail($sformatf("stimulus rule: %s", message));
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Start pclk at a random phase
  initial begin
    real phase;
    pclk = 1'b0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    phase = real'($urandom_range(9999, 0)) / 1000.0;
    #(phase);
    forever begin
      #(PCLK_NS / 2.0);
      pclk = ~pclk;
    end
  end

  // ---------------------------------------------------------------------------
  // Cycle engine

  // Outputs are sampled and inputs driven at the falling clk edge, so the cycle that begins at the
  // next rising edge sees the request of this cycle number.
  always begin
    @(negedge clk);
    cycle = cycle + 1;
    check_outputs();
    apply_cycle();
    clear_requests();
    ->tick;
  end

  task automatic step();
    @(tick);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      step();
    end
  endtask

  function automatic void clear_requests();
    foreach (request[k]) begin
      request[k] = '{default: 0};
    end
    request_cmt_valid = 1'b0;
    request_cmt_iter = '0;
    request_sq_valid = 1'b0;
    request_sq_iter = '0;
  endfunction

  // ---------------------------------------------------------------------------
  // Output checks

  function automatic void check_outputs();
    bit ignore;
    ignore = cycle < ignore_until;
    for (int k = 0; k < COLUMNS; k++) begin
      bit [DATA_W-1:0] got;
      got = col_rd_data[k*DATA_W +: DATA_W];

      // Pair a returned load with the oldest outstanding one
      if (col_rd_valid[k] && !ignore) begin
        if (returns[k].size() == 0) begin
          fail($sformatf("column %0d: col_rd_valid with no load outstanding", k));
        end else begin
          load_return_t entry;
          int latency;
          entry = returns[k].pop_front();
          latency = cycle - entry.cycle;
          loads_returned++;
          if (latency < latency_min) begin
            latency_min = latency;
          end
          if (latency > latency_max) begin
            latency_max = latency;
          end
          if (latency != LATENCY) begin
            fail($sformatf("column %0d: load of cycle %0d (iter %0d) returned after %0d cycles, expected %0d",
                           k, entry.cycle, entry.iter, latency, LATENCY));
          end
          if (entry.check && check_data[k]) begin
            bit [DATA_W-1:0] mask;
            for (int b = 0; b < BE_W; b++) begin
              mask[8*b +: 8] = {8{entry.known[b]}};
            end
            if ((got & mask) != (entry.data & mask)) begin
              fail($sformatf("column %0d: load of cycle %0d addr 0x%03h iter %0d: expected %016h (known bytes %02h) got %016h",
                             k, entry.cycle, entry.addr, entry.iter, entry.data, entry.known, got));
            end else if (entry.known == 8'hff && entry.source >= window_start && entry.source < window_end) begin
              window_stores++;
            end
            for (int b = 0; b < BE_W; b++) begin
              bytes_checked += int'(entry.known[b]);
            end
            bytes_forwarded += entry.forwarded;
          end
          if (cycle >= window_start && cycle < window_end) begin
            window_loads++;
          end
        end
      end

      // Find loads that never returned
      while (returns[k].size() > 0 && cycle - returns[k][0].cycle > LATENCY + 4) begin
        load_return_t lost;
        lost = returns[k].pop_front();
        if (!ignore) begin
          fail($sformatf("column %0d: load of cycle %0d (iter %0d) never returned", k, lost.cycle, lost.iter));
        end
      end

      // Check misspeculation reports
      begin
        bit expected;
        bit [ITER_W-1:0] expected_iter;
        expected = 1'b0;
        expected_iter = '0;
        while (reports[k].size() > 0 && reports[k][0].cycle < cycle) begin
          void'(reports[k].pop_front());
        end
        if (reports[k].size() > 0 && reports[k][0].cycle == cycle) begin
          expected = 1'b1;
          expected_iter = reports[k][0].iter;
        end
        if (!ignore && check_reports[k]) begin
          if (ctl_mis_valid[k] != expected) begin
            fail($sformatf("column %0d: ctl_mis_valid %0b, expected %0b (iter %0d)", k, ctl_mis_valid[k],
                           expected, expected_iter));
          end else if (expected && ctl_mis_iter[k*ITER_W +: ITER_W] != expected_iter) begin
            fail($sformatf("column %0d: ctl_mis_iter %0d, expected %0d", k, ctl_mis_iter[k*ITER_W +: ITER_W],
                           expected_iter));
          end else if (expected) begin
            reports_checked++;
          end
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Controller rules on the bench's own stimulus

  function automatic bit commit_allowed(int t, bit [ITER_W-1:0] tag, output string reason);
    if (commit_valid && !not_younger(last_commit, tag)) begin
      reason = $sformatf("commit %0d goes back behind commit %0d", tag, last_commit);
      return 0;
    end
    for (int k = 0; k < COLUMNS; k++) begin
      foreach (returns[k][i]) begin
        if (not_younger(returns[k][i].iter, tag)) begin
          reason = $sformatf("commit %0d before column %0d load iter %0d returned", tag, k, returns[k][i].iter);
          return 0;
        end
      end
      if (request[k].ld_valid && not_younger(request[k].ld_iter, tag)) begin
        reason = $sformatf("commit %0d with a load of iter %0d in the same cycle", tag, request[k].ld_iter);
        return 0;
      end
      if (request[k].st_valid && is_older(request[k].st_iter, tag)) begin
        reason = $sformatf("commit %0d with an older store (iter %0d) in the same cycle", tag, request[k].st_iter);
        return 0;
      end
    end
    foreach (recent_stores[i]) begin
      if (recent_stores[i].cycle >= t - 3 && is_older(recent_stores[i].iter, tag)) begin
        reason = $sformatf("commit %0d within 3 cycles of an older store (iter %0d, cycle %0d)", tag,
                           recent_stores[i].iter, recent_stores[i].cycle);
        return 0;
      end
    end
    foreach (unresolved[i]) begin
      if (not_younger(unresolved[i].iter, tag)) begin
        reason = $sformatf("commit %0d with misspeculation of iter %0d not squashed", tag, unresolved[i].iter);
        return 0;
      end
    end
    reason = "";
    return 1;
  endfunction

  // Covered by this cycle's commit or squash
  function automatic bit covered_now(bit [ITER_W-1:0] iter);
    return (request_cmt_valid && not_younger(iter, request_cmt_iter)) ||
           (request_sq_valid && !is_older(iter, request_sq_iter));
  endfunction

  // Count the column's loads, this cycle's included, that no commit or squash up to this cycle covers
  function automatic int live_loads(int column);
    int count;
    count = int'(request[column].ld_valid && !covered_now(request[column].ld_iter));
    foreach (load_history[column][i]) begin
      count += int'(!covered_now(load_history[column][i].iter));
    end
    return count;
  endfunction

  function automatic void check_rules(int t);
    bit [BANKS-1:0] load_banks;
    bit [BANKS-1:0] store_banks;
    string reason;
    load_banks = '0;
    store_banks = '0;
    for (int k = 0; k < COLUMNS; k++) begin
      if (request[k].ld_valid) begin
        int bank;
        bank = request[k].ld_addr[2:0];
        if (rule_banks_on && load_banks[bank]) begin
          rule_fail($sformatf("two loads to bank %0d", bank));
        end
        load_banks[bank] = 1'b1;
        if (commit_valid && !is_older(last_commit, request[k].ld_iter)) begin
          rule_fail($sformatf("column %0d load iter %0d outside the window after commit %0d", k,
                              request[k].ld_iter, last_commit));
        end
        if (rule_history_on && live_loads(k) > LIVE_LOADS) begin
          rule_fail($sformatf("column %0d: more than %0d uncommitted loads", k, LIVE_LOADS));
        end
      end
      if (request[k].st_valid) begin
        int bank;
        bank = request[k].st_addr[2:0];
        if (rule_banks_on && store_banks[bank]) begin
          rule_fail($sformatf("two stores to bank %0d", bank));
        end
        store_banks[bank] = 1'b1;
        if (commit_valid && !not_younger(last_commit, request[k].st_iter)) begin
          rule_fail($sformatf("column %0d store iter %0d outside the window after commit %0d", k,
                              request[k].st_iter, last_commit));
        end
        if (last_store_valid[k] && !not_younger(last_store_iter[k], request[k].st_iter)) begin
          rule_fail($sformatf("column %0d store iter %0d after iter %0d", k, request[k].st_iter,
                              last_store_iter[k]));
        end
      end
    end
    if (request_cmt_valid && !commit_allowed(t, request_cmt_iter, reason)) begin
      rule_fail(reason);
    end
    if (request_sq_valid && commit_valid && !is_older(last_commit, request_sq_iter)) begin
      rule_fail($sformatf("squash %0d names a committed tag (last commit %0d)", request_sq_iter, last_commit));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Port model

  function automatic void expected_load(int column, int t, bit [ADDR_W-1:0] addr, bit [ITER_W-1:0] iter,
                                        output bit [DATA_W-1:0] data, output bit [BE_W-1:0] known,
                                        output int source, output int forwarded);
    int source_of_byte [BE_W];
    data = memory_image[addr];
    known = memory_known[addr];
    for (int b = 0; b < BE_W; b++) begin
      source_of_byte[b] = -1;
    end
    for (int i = 0; i < pending_stores[column].size(); i++) begin
      store_entry_t entry;
      entry = pending_stores[column][i];
      if (entry.addr != addr || entry.cycle >= t) begin
        continue;
      end
      if (!is_older(entry.iter, iter) && entry.commit_cycle > t - 1) begin
        continue;
      end
      for (int b = 0; b < BE_W; b++) begin
        if (entry.be[b]) begin
          data[8*b +: 8] = entry.data[8*b +: 8];
          known[b] = 1'b1;
          source_of_byte[b] = entry.cycle;
        end
      end
    end
    forwarded = 0;
    for (int b = 0; b < BE_W; b++) begin
      forwarded += int'(source_of_byte[b] >= 0);
    end
    source = source_of_byte[0];
    for (int b = 1; b < BE_W; b++) begin
      if (source_of_byte[b] != source) begin
        source = -1;
      end
    end
  endfunction

  function automatic void apply_cycle();
    int t;
    bit accepting;
    bit [COLUMNS-1:0] load_taken;
    bit [COLUMNS-1:0] store_taken;
    bit [BANKS-1:0] banks_read;
    bit [COLUMNS-1:0] load_new;
    t = cycle;
    accepting = rst_n && t >= accept_from && !bist_busy;

    if (rules_on) begin
      check_rules(t);
    end
    if (trace) begin
      print_requests(t);
    end

    // Keep only the stores of the last four cycles
    while (recent_stores.size() > 0 && recent_stores[0].cycle < t - 3) begin
      void'(recent_stores.pop_front());
    end

    for (int k = 0; k < COLUMNS; k++) begin
      load_taken[k] = request[k].ld_valid && accepting && column_enable[k];
      store_taken[k] = request[k].st_valid && accepting && column_enable[k];
    end

    // Loads: expected data from the state before this cycle
    banks_read = '0;
    load_new = '0;
    for (int k = 0; k < COLUMNS; k++) begin
      if (load_taken[k]) begin
        load_return_t entry;
        int bank;
        entry.cycle = t;
        entry.addr = request[k].ld_addr;
        entry.iter = request[k].ld_iter;
        expected_load(k, t, entry.addr, entry.iter, entry.data, entry.known, entry.source, entry.forwarded);
        entry.check = 1'b1;

        // A load squashed in its own cycle returns data the specification leaves open
        if (request_sq_valid && !is_older(entry.iter, request_sq_iter)) begin
          entry.check = 1'b0;
        end

        // The higher column loses a bank conflict
        bank = entry.addr[2:0];
        if (banks_read[bank]) begin
          entry.check = 1'b0;
        end
        banks_read[bank] = 1'b1;
        returns[k].push_back(entry);
        load_history[k].push_back('{t, request[k].ld_addr, request[k].ld_be, request[k].ld_iter});
        load_new[k] = 1'b1;
      end
    end

    // Squash: history entries and waiting stores not older than the tag
    if (request_sq_valid) begin
      for (int k = 0; k < COLUMNS; k++) begin
        load_entry_t kept_loads [$];
        store_entry_t kept_stores [$];
        foreach (load_history[k][i]) begin
          if (is_older(load_history[k][i].iter, request_sq_iter)) begin
            kept_loads.push_back(load_history[k][i]);
          end
        end
        load_history[k] = kept_loads;
        foreach (pending_stores[k][i]) begin
          if (is_older(pending_stores[k][i].iter, request_sq_iter) || pending_stores[k][i].commit_cycle != NEVER) begin
            kept_stores.push_back(pending_stores[k][i]);
          end
        end
        pending_stores[k] = kept_stores;
        if (last_store_valid[k] && !is_older(last_store_iter[k], request_sq_iter)) begin
          last_store_iter[k] = request_sq_iter - 1;
        end
      end
      begin
        tag_event_t kept [$];
        foreach (unresolved[i]) begin
          if (is_older(unresolved[i].iter, request_sq_iter)) begin
            kept.push_back(unresolved[i]);
          end
        end
        unresolved = kept;
      end
    end

    // Stores: misspeculation check, then into the buffer
    for (int k = 0; k < COLUMNS; k++) begin
      if (store_taken[k] && !(request_sq_valid && !is_older(request[k].st_iter, request_sq_iter))) begin
        store_entry_t entry;
        bit hit;
        bit [ITER_W-1:0] best_distance;
        bit [ITER_W-1:0] best_iter;
        hit = 1'b0;
        best_distance = '1;
        best_iter = '0;
        foreach (load_history[k][i]) begin
          bit [ITER_W-1:0] distance;
          distance = load_history[k][i].iter - request[k].st_iter;
          if (load_history[k][i].addr == request[k].st_addr && (load_history[k][i].be & request[k].st_be) != 0 &&
              distance >= 1 && distance <= 127) begin
            if (!hit || distance < best_distance) begin
              best_distance = distance;
              best_iter = load_history[k][i].iter;
            end
            hit = 1'b1;
          end
        end
        if (hit && mis_enable) begin
          reports[k].push_back('{t + 3, best_iter});
          unresolved.push_back('{t + 3, best_iter});
        end
        entry.cycle = t;
        entry.addr = request[k].st_addr;
        entry.be = request[k].st_be;
        entry.data = request[k].st_data;
        entry.iter = request[k].st_iter;
        entry.commit_cycle = NEVER;
        if (commit_valid && not_younger(entry.iter, last_commit)) begin
          entry.commit_cycle = t;
        end
        pending_stores[k].push_back(entry);
        recent_stores.push_back('{t, request[k].st_iter});
        last_store_valid[k] = 1'b1;
        last_store_iter[k] = request[k].st_iter;
      end
    end

    // Commit: stores become drainable, history entries retire
    if (request_cmt_valid) begin
      for (int k = 0; k < COLUMNS; k++) begin
        load_entry_t kept_loads [$];
        foreach (pending_stores[k][i]) begin
          if (pending_stores[k][i].commit_cycle == NEVER && not_younger(pending_stores[k][i].iter, request_cmt_iter)) begin
            pending_stores[k][i].commit_cycle = t;
          end
        end
        foreach (load_history[k][i]) begin
          if (!not_younger(load_history[k][i].iter, request_cmt_iter)) begin
            kept_loads.push_back(load_history[k][i]);
          end
        end
        load_history[k] = kept_loads;

        // A committed store no longer orders later ones
        if (last_store_valid[k] && not_younger(last_store_iter[k], request_cmt_iter)) begin
          last_store_valid[k] = 1'b0;
        end
      end
      commit_valid = 1'b1;
      last_commit = request_cmt_iter;
    end

    // A load that finds every history entry taken is checked in its own cycle but not recorded. Entries
    // freed by this cycle's commit or squash count as free.
    for (int k = 0; k < COLUMNS; k++) begin
      int size;
      size = load_history[k].size();
      if (load_new[k] && size > LH_DEPTH && load_history[k][size - 1].cycle == t) begin
        void'(load_history[k].pop_back());
        history_overflow[k] = 1'b1;
      end
    end

    // Fold committed stores into the memory image in arrival order
    for (int k = 0; k < COLUMNS; k++) begin
      while (pending_stores[k].size() > 0 && pending_stores[k][0].commit_cycle <= t) begin
        store_entry_t entry;
        entry = pending_stores[k].pop_front();
        for (int b = 0; b < BE_W; b++) begin
          if (entry.be[b]) begin
            memory_image[entry.addr][8*b +: 8] = entry.data[8*b +: 8];
          end
        end
        memory_known[entry.addr] = memory_known[entry.addr] | entry.be;
        recent_folds.push_back('{t, k, entry.addr, entry.be});
      end
    end
    while (recent_folds.size() > 0 && recent_folds[0].cycle < t - 150) begin
      void'(recent_folds.pop_front());
    end

    drive_pins();
  endfunction

  function automatic void print_requests(int t);
    for (int k = 0; k < COLUMNS; k++) begin
      if (request[k].ld_valid) begin
        $display("trace %0d col %0d load  addr 0x%03h be %02h iter %0d", t, k, request[k].ld_addr, request[k].ld_be,
                 request[k].ld_iter);
      end
      if (request[k].st_valid) begin
        $display("trace %0d col %0d store addr 0x%03h be %02h iter %0d data %016h", t, k, request[k].st_addr,
                 request[k].st_be, request[k].st_iter, request[k].st_data);
      end
    end
    if (request_cmt_valid) begin
      $display("trace %0d commit %0d", t, request_cmt_iter);
    end
    if (request_sq_valid) begin
      $display("trace %0d squash %0d", t, request_sq_iter);
    end
  endfunction

  // Drive the requests; fields of idle ports carry junk that the design must ignore
  function automatic void drive_pins();
    for (int k = 0; k < COLUMNS; k++) begin
      bit junk;
      junk = test_name != "virus";
      col_ld_valid[k] = request[k].ld_valid;
      col_ld_addr[k*ADDR_W +: ADDR_W] = request[k].ld_valid || !junk ? request[k].ld_addr : ADDR_W'($urandom);
      col_ld_be[k*BE_W +: BE_W] = request[k].ld_valid || !junk ? request[k].ld_be : BE_W'($urandom);
      col_ld_iter[k*ITER_W +: ITER_W] = request[k].ld_valid || !junk ? request[k].ld_iter : ITER_W'($urandom);
      col_st_valid[k] = request[k].st_valid;
      col_st_addr[k*ADDR_W +: ADDR_W] = request[k].st_valid || !junk ? request[k].st_addr : ADDR_W'($urandom);
      col_st_be[k*BE_W +: BE_W] = request[k].st_valid || !junk ? request[k].st_be : BE_W'($urandom);
      col_st_data[k*DATA_W +: DATA_W] = request[k].st_valid || !junk ? request[k].st_data : rand64();
      col_st_iter[k*ITER_W +: ITER_W] = request[k].st_valid || !junk ? request[k].st_iter : ITER_W'($urandom);
    end
    ctl_cmt_valid = request_cmt_valid;
    ctl_cmt_iter = request_cmt_valid ? request_cmt_iter : ITER_W'($urandom);
    ctl_sq_valid = request_sq_valid;
    ctl_sq_iter = request_sq_valid ? request_sq_iter : ITER_W'($urandom);
  endfunction

  // Forget what a core reset loses: the buffers, and drains that may not have reached the banks
  function automatic void model_core_reset();
    for (int k = 0; k < COLUMNS; k++) begin
      foreach (pending_stores[k][i]) begin
        memory_known[pending_stores[k][i].addr] &= ~pending_stores[k][i].be;
      end
      pending_stores[k].delete();
      load_history[k].delete();
      returns[k].delete();
      reports[k].delete();
      last_store_valid[k] = 1'b0;
    end
    foreach (recent_folds[i]) begin
      if (recent_folds[i].cycle > cycle - 100) begin
        memory_known[recent_folds[i].addr] &= ~recent_folds[i].be;
      end
    end
    unresolved.delete();
    recent_stores.delete();
    commit_valid = 1'b0;
    column_enable = '1;
    mis_enable = 1'b1;
    history_overflow = '0;
    accept_from = NEVER;
    ignore_until = cycle + LATENCY + 1;
  endfunction

  function automatic void forget_memory();
    for (int i = 0; i < (1 << ADDR_W); i++) begin
      memory_known[i] = '0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Traffic generator for legal random traffic

  bit [ITER_W-1:0] newest_iter;
  bit [ITER_W-1:0] store_floor [COLUMNS];
  bit [COLUMNS-1:0] active_columns;
  int rate_load;
  int rate_store;
  int rate_commit;
  int rate_advance;
  int rate_squash;
  int window_max;
  int hot_percent;
  int squash_delay;

  function automatic void shuffle(ref int order [BANKS]);
    for (int i = 0; i < BANKS; i++) begin
      order[i] = i;
    end
    for (int i = BANKS - 1; i > 0; i--) begin
      int j;
      int swap;
      j = rand_range(0, i);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
  endfunction

  function automatic bit [ADDR_W-1:0] random_word(int column, int bank);
    int row;
    if (rand_range(0, 99) < hot_percent) begin
      row = rand_range(0, 1);
    end else begin
      row = rand_range(0, 31);
    end
    return word_of(column, row, bank);
  endfunction

  function automatic bit [BE_W-1:0] random_be();
    bit [BE_W-1:0] be;
    if (rand_range(0, 1) == 0) begin
      return '1;
    end
    be = BE_W'($urandom);
    if (be == 0) begin
      be = 8'h01;
    end
    return be;
  endfunction

  function automatic int span(bit [ITER_W-1:0] from, bit [ITER_W-1:0] to);
    bit [ITER_W-1:0] distance;
    distance = to - from;
    return int'(distance);
  endfunction

  // Fill the requests of the coming cycle
  function automatic void random_cycle();
    int load_order [BANKS];
    int store_order [BANKS];
    int next;
    next = cycle + 1;
    if (!rst_n || next < accept_from || bist_busy) begin
      return;
    end

    // Open the window after a core reset
    if (!commit_valid) begin
      request_cmt_valid = 1'b1;
      request_cmt_iter = newest_iter;
      newest_iter++;
      for (int k = 0; k < COLUMNS; k++) begin
        store_floor[k] = request_cmt_iter;
      end
      return;
    end

    // Squash the oldest reported misspeculation
    if (squash_delay > 0) begin
      squash_delay--;
    end
    begin
      bit found;
      bit [ITER_W-1:0] oldest;
      found = 1'b0;
      oldest = '0;
      foreach (unresolved[i]) begin
        if (unresolved[i].cycle < next && (!found || span(last_commit, unresolved[i].iter) < span(last_commit, oldest))) begin
          oldest = unresolved[i].iter;
          found = 1'b1;
        end
      end
      if (found && squash_delay == 0) begin
        issue_squash(oldest);
        squash_delay = rand_range(0, 3);
        return;
      end
      if (!found && rand_range(0, 999) < rate_squash && newest_iter != last_commit) begin
        issue_squash(last_commit + ITER_W'(rand_range(1, span(last_commit, newest_iter))));
        return;
      end
    end

    // Move the newest iteration on
    if (newest_iter == last_commit || (rand_range(0, 99) < rate_advance && span(last_commit, newest_iter) < window_max)) begin
      newest_iter++;
    end

    // Loads and stores to distinct banks
    shuffle(load_order);
    shuffle(store_order);
    for (int k = 0; k < COLUMNS; k++) begin
      if (!active_columns[k] || !column_enable[k]) begin
        continue;
      end
      if (rand_range(0, 99) < rate_load && load_history[k].size() < LIVE_LOADS) begin
        request[k].ld_valid = 1'b1;
        request[k].ld_addr = random_word(k, load_order[k]);
        request[k].ld_be = random_be();
        request[k].ld_iter = last_commit + ITER_W'(rand_range(1, span(last_commit, newest_iter)));
      end
      if (rand_range(0, 99) < rate_store && buffer_estimate(k, next) < SB_DEPTH - 4) begin
        int low;
        if (span(last_commit, store_floor[k]) > 127) begin
          store_floor[k] = last_commit;
        end
        low = span(last_commit, store_floor[k]);
        request[k].st_valid = 1'b1;
        request[k].st_addr = random_word(k, store_order[k]);
        request[k].st_be = random_be();
        request[k].st_data = rand64();
        request[k].st_iter = last_commit + ITER_W'(rand_range(low, span(last_commit, newest_iter)));
        store_floor[k] = request[k].st_iter;
      end
    end

    // Commit as far as the rules allow
    if (rand_range(0, 99) < rate_commit) begin
      int limit;
      string reason;
      limit = 0;
      for (int d = 1; d < span(last_commit, newest_iter); d++) begin
        if (!commit_allowed(next, last_commit + ITER_W'(d), reason)) begin
          break;
        end
        limit = d;
      end
      if (limit > 0) begin
        request_cmt_valid = 1'b1;
        request_cmt_iter = last_commit + ITER_W'(rand_range((limit + 1) / 2, limit));
        for (int k = 0; k < COLUMNS; k++) begin
          if (is_older(store_floor[k], request_cmt_iter)) begin
            store_floor[k] = request_cmt_iter;
          end
        end
      end
    end
  endfunction

  // Stores that may still hold a buffer entry: uncommitted ones and recently committed ones
  function automatic int buffer_estimate(int column, int t);
    int count;
    count = pending_stores[column].size();
    foreach (recent_folds[i]) begin
      if (recent_folds[i].column == column && recent_folds[i].cycle >= t - 24) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void issue_squash(bit [ITER_W-1:0] tag);
    request_sq_valid = 1'b1;
    request_sq_iter = tag;
    newest_iter = tag;
    for (int k = 0; k < COLUMNS; k++) begin
      if (!is_older(store_floor[k], tag)) begin
        store_floor[k] = tag;
      end
    end
  endfunction

  task automatic run_random(int cycles);
    repeat (cycles) begin
      random_cycle();
      step();
    end
  endtask

  function automatic void traffic_defaults();
    active_columns = '1;
    rate_load = 70;
    rate_store = 60;
    rate_commit = 30;
    rate_advance = 40;
    rate_squash = 5;
    window_max = 40;
    hot_percent = 70;
    squash_delay = 0;
  endfunction

  // Resolve reports, commit everything and let the buffers drain
  task automatic settle(int drain_cycles = 50);
    idle(LATENCY + 4);
    if (unresolved.size() > 0) begin
      bit [ITER_W-1:0] oldest;
      oldest = unresolved[0].iter;
      foreach (unresolved[i]) begin
        if (span(last_commit, unresolved[i].iter) < span(last_commit, oldest)) begin
          oldest = unresolved[i].iter;
        end
      end
      issue_squash(oldest);
      step();
    end
    if (commit_valid && newest_iter == last_commit) begin
      newest_iter++;
    end
    request_cmt_valid = 1'b1;
    request_cmt_iter = newest_iter;
    step();
    for (int k = 0; k < COLUMNS; k++) begin
      store_floor[k] = newest_iter;
    end
    newest_iter++;
    idle(drain_cycles);
  endtask

  // ---------------------------------------------------------------------------
  // Directed stimulus helpers

  function automatic void put_load(int column, bit [ADDR_W-1:0] addr, bit [ITER_W-1:0] iter, bit [BE_W-1:0] be = '1);
    request[column].ld_valid = 1'b1;
    request[column].ld_addr = addr;
    request[column].ld_be = be;
    request[column].ld_iter = iter;
  endfunction

  function automatic void put_store(int column, bit [ADDR_W-1:0] addr, bit [ITER_W-1:0] iter, bit [DATA_W-1:0] data,
                                    bit [BE_W-1:0] be = '1);
    request[column].st_valid = 1'b1;
    request[column].st_addr = addr;
    request[column].st_be = be;
    request[column].st_data = data;
    request[column].st_iter = iter;
  endfunction

  function automatic void put_commit(bit [ITER_W-1:0] iter);
    request_cmt_valid = 1'b1;
    request_cmt_iter = iter;
  endfunction

  function automatic void put_squash(bit [ITER_W-1:0] iter);
    request_sq_valid = 1'b1;
    request_sq_iter = iter;
  endfunction

  // Advance the committed tag by more than half the tag space
  task automatic advance_tags(int amount);
    while (amount > 0) begin
      int stride;
      stride = amount > 100 ? 100 : amount;
      newest_iter = newest_iter + ITER_W'(stride);
      put_commit(newest_iter);
      step();
      amount -= stride;
    end
    newest_iter++;
    for (int k = 0; k < COLUMNS; k++) begin
      store_floor[k] = last_commit;
    end
  endtask

  // Write every word of every column's region, committed in groups
  task automatic preload();
    bit [ITER_W-1:0] base;
    $display("[%0d] preload of all 2048 words", cycle);
    if (!commit_valid) begin
      put_commit(newest_iter);
      step();
      newest_iter++;
    end
    base = newest_iter;
    for (int i = 0; i < 256 + 5; i++) begin
      if (i < 256) begin
        for (int k = 0; k < COLUMNS; k++) begin
          int bank;
          bank = (i + k) % BANKS;
          put_store(k, word_of(k, i / 8, bank), base + ITER_W'(i / 8), rand64());
        end
      end
      if (i % 8 == 4 && i >= 12) begin
        put_commit(base + ITER_W'(i / 8 - 1));
      end
      step();
    end
    put_commit(base + ITER_W'(31));
    step();
    newest_iter = base + ITER_W'(32);
    for (int k = 0; k < COLUMNS; k++) begin
      store_floor[k] = newest_iter;
    end
    idle(60);
  endtask

  // ---------------------------------------------------------------------------
  // APB master in pclk; inputs change at the falling pclk edge

  bit apb_abort;
  int apb_last_cycles;
  realtime pclk_rise;

  always @(posedge pclk) begin
    pclk_rise = $realtime;
  end

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit done, input int limit = 400);
    int waited;
    done = 1'b0;
    error = 1'b0;
    rdata = '0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      #1;
      if (apb_abort || !presetn) begin
        break;
      end
      if (apb_pready) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        done = 1'b1;
        break;
      end
      @(negedge pclk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("APB %s of 0x%03h: no apb_pready after %0d pclk cycles", write ? "write" : "read", addr, limit));
        break;
      end
    end
    if (done) begin
      apb_last_cycles = waited + 2;
      @(negedge pclk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data, bit expect_error = 0);
    logic [31:0] rdata;
    bit error;
    bit done;
    apb_transfer(1'b1, addr, data, rdata, error, done);
    if (done && error != expect_error) begin
      fail($sformatf("APB write 0x%03h: apb_pslverr %0b, expected %0b", addr, error, expect_error));
    end
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data, input bit expect_error = 0);
    bit error;
    bit done;
    apb_transfer(1'b0, addr, 32'h0, data, error, done);
    if (done && error != expect_error) begin
      fail($sformatf("APB read 0x%03h: apb_pslverr %0b, expected %0b", addr, error, expect_error));
    end
  endtask

  task automatic apb_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("APB read 0x%03h: 0x%08h, expected 0x%08h (mask 0x%08h)", addr, data, expected, mask));
    end
  endtask

  // Program CTRL and the bench's view of it, with the core idle around the change
  task automatic write_control(logic [31:0] value);
    idle(LATENCY + 4);
    apb_write(REG_CTRL, value);
    idle(8);
    column_enable = value[7:0];
    mis_enable = value[8];
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  // Assert so that the release falls 0.1 ns after a falling clk edge, which makes the first accepted
  // cycle exact: the 5th rising edge after the release begins it.
  task automatic core_reset_pulse(bit with_apb);
    real offset;
    int release_cycle;
    offset = real'($ceil(RESET_NS / period_ns)) * period_ns - RESET_NS;
    @(negedge clk);
    #(offset + 0.1);
    rst_n = 1'b0;
    if (with_apb) begin
      presetn = 1'b0;
      apb_abort = 1'b1;
    end
    model_core_reset();
    #(RESET_NS);
    rst_n = 1'b1;
    if (with_apb) begin
      presetn = 1'b1;
      apb_abort = 1'b0;
    end
    release_cycle = cycle;
    accept_from = release_cycle + 5;
    $display("[%0d] %s reset released, requests accepted from cycle %0d", cycle, with_apb ? "core and APB" : "core",
             accept_from);
  endtask

  task automatic apb_reset_pulse();
    @(negedge pclk);
    #2;
    presetn = 1'b0;
    apb_abort = 1'b1;
    #(RESET_NS);
    presetn = 1'b1;
    apb_abort = 1'b0;
    $display("[%0d] APB reset released", cycle);
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    model_core_reset();
    #(RESET_NS + 3);
    core_reset_pulse(1'b1);
    idle(8);
  endtask

  // ---------------------------------------------------------------------------
  // Figures

  function automatic void print_latency();
    if (loads_returned > 0) begin
      if (latency_min != latency_max) begin
        fail($sformatf("load latency varies from %0d to %0d cycles", latency_min, latency_max));
      end
      $display("FIGURE load_latency_cycles %0d", latency_max);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Runs

  // Power virus: every column loads and stores its own word each cycle, so every buffer entry matches.
  // The commit distance is the live-load bound, the longest that the controller rules allow. Each store
  // then stays in the buffer while LIVE_LOADS + 7 stores arrive, which fills the buffer.
  task automatic test_virus();
    int lag;
    int total;
    bit [DATA_W-1:0] data [COLUMNS];
    bit [ITER_W-1:0] iter;
    logic [31:0] status;
    if (!$value$plusargs("virus_lag=%d", lag)) begin
      lag = LIVE_LOADS;
    end
    total = 4000;
    $display("[%0d] virus: %0d cycles, commit lag %0d", cycle, total, lag);
    put_commit(8'd0);
    step();
    for (int k = 0; k < COLUMNS; k++) begin
      data[k] = rand64();
    end
    window_start = cycle + lag + 40;
    window_end = cycle + total - 20;
    iter = 8'd0;
    for (int n = 0; n < total; n++) begin
      iter++;
      for (int k = 0; k < COLUMNS; k++) begin
        data[k] = ~data[k];
        put_store(k, word_of(k, 0, k), iter, data[k]);
        put_load(k, word_of(k, 0, k), iter);
      end
      if (n >= lag) begin
        put_commit(iter - ITER_W'(lag));
      end
      step();
    end
    idle(LATENCY + 4);
    put_commit(iter);
    step();
    idle(60);
    apb_read(REG_STATUS, status);
    if (status != 0) begin
      fail($sformatf("virus: STATUS 0x%08h, expected 0 (no overflow or conflict)", status));
    end
    $display("FIGURE loads_per_cycle %0.3f", real'(window_loads) / real'(window_end - window_start));
    $display("FIGURE stores_per_cycle %0.3f", real'(window_stores) / real'(window_end - window_start));
    if (window_stores != COLUMNS * (window_end - window_start)) begin
      fail($sformatf("virus: %0d stores seen back in a %0d-cycle window, expected %0d", window_stores,
                     window_end - window_start, COLUMNS * (window_end - window_start)));
    end
  endtask

  // Power virus at the live-load bound, every store to a word of its own. In cycle i each column stores
  // iteration base + i to bank (k + i) mod 8 and loads iteration base + i from a word stored 1 to 48
  // cycles earlier, and iteration base + i is committed in cycle i + LIVE_LOADS. Every stored word is
  // read back after the drain, so a store that the buffer dropped shows as the word's older contents.
  task automatic test_virus_bound();
    bit [ITER_W-1:0] base;
    int total;
    int errors_before;
    logic [31:0] status;
    total = 256;
    preload();
    base = newest_iter;
    $display("[%0d] virus_bound: %0d cycles, commit distance %0d, every store to a word of its own", cycle, total,
             LIVE_LOADS);
    for (int i = 0; i < total + LIVE_LOADS; i++) begin
      if (i < total) begin
        int earlier;

        // Wrap below cycle 0 to the preloaded words
        earlier = (i - 1 - (5 * i) % 48) & 255;
        for (int k = 0; k < COLUMNS; k++) begin
          put_store(k, word_of(k, i / 8, (k + i) % BANKS), base + ITER_W'(i), rand64());
          put_load(k, word_of(k, earlier / 8, (k + earlier) % BANKS), base + ITER_W'(i));
        end
      end
      if (i >= LIVE_LOADS) begin
        put_commit(base + ITER_W'(i - LIVE_LOADS));
      end
      step();
    end
    newest_iter = base + ITER_W'(total);
    idle(60);

    // Read back every stored word
    $display("[%0d] virus_bound: reading back %0d words per column", cycle, total);
    errors_before = errors;
    base = newest_iter;
    for (int i = 0; i < total + 16; i++) begin
      if (i < total) begin
        for (int k = 0; k < COLUMNS; k++) begin
          put_load(k, word_of(k, i / 8, (k + i) % BANKS), base + ITER_W'(i));
        end
      end
      if (i >= 16) begin
        put_commit(base + ITER_W'(i - 16));
      end
      step();
    end
    newest_iter = base + ITER_W'(total);
    settle(20);
    $display("[%0d] virus_bound: %0d words read back, %0d wrong", cycle, COLUMNS * total, errors - errors_before);
    apb_read(REG_STATUS, status);
    if (status != 0) begin
      fail($sformatf("virus_bound: STATUS 0x%08h, expected 0 (no overflow or conflict)", status));
    end
  endtask

  task automatic test_random();
    logic [31:0] status;
    preload();
    traffic_defaults();
    $display("[%0d] random traffic, 6000 cycles", cycle);
    run_random(3000);
    hot_percent = 95;
    rate_squash = 20;
    run_random(3000);
    settle();
    apb_read(REG_STATUS, status);
    if (status != 0) begin
      fail($sformatf("random: STATUS 0x%08h, expected 0", status));
    end
  endtask

  // Two older stores to one word, then younger loads. Each byte must come from the younger of the two
  // stores that covers it. The columns take the lane pairs in turn: the same lanes, disjoint lanes and
  // overlapping lanes. Loads between the stores see the first store only, and the second store reports
  // them.
  task automatic forward_youngest();
    bit [BE_W-1:0] first_be [3];
    bit [BE_W-1:0] second_be [3];
    first_be = '{8'hff, 8'h0f, 8'h3c};
    second_be = '{8'hff, 8'hf0, 8'h0f};
    for (int step_tag = 0; step_tag <= 1; step_tag++) begin
      for (int gap = 0; gap <= 2; gap++) begin
        bit [ITER_W-1:0] tag;
        tag = newest_iter;
        $display("[%0d] forward: forward_youngest, %0d idle cycles between the stores, second store tag +%0d", cycle,
                 gap, step_tag);
        for (int i = 0; i <= gap + 3; i++) begin
          for (int k = 0; k < COLUMNS; k++) begin
            int lanes;
            lanes = (k + gap) % 3;
            if (i == 0) begin
              put_store(k, word_of(k, 5, k), tag, rand64(), first_be[lanes]);
            end
            if (i == gap + 1) begin
              put_store(k, word_of(k, 5, k), tag + ITER_W'(step_tag), rand64(), second_be[lanes]);
            end else if (i > 0) begin
              put_load(k, word_of(k, 5, k), tag + 2);
            end
          end
          step();
        end
        newest_iter = tag + 2;
        settle(30);
      end
    end
  endtask

  // A committed store against a younger load of its word in every cycle from the commit until at least
  // 5 cycles after the release. For a commit in cycle x the store drains at edge x+3, is granted at x+6
  // and is released in cycle x+8. The load must return the store's bytes throughout, first forwarded,
  // then from the bank. In the second and third pass another column's older store takes the bank first,
  // so half the columns are granted one cycle later and released in cycle x+9. The other half do not load.
  task automatic release_before_write();
    int last_load;

    // Load until 5 cycles after the delayed release
    last_load = 8 + 1 + 5;

    for (int pass = 0; pass < 3; pass++) begin
      bit [ITER_W-1:0] tag;
      bit [COLUMNS-1:0] checked;
      int commit_at;
      tag = newest_iter;
      for (int k = 0; k < COLUMNS; k++) begin
        checked[k] = pass == 0 || k % 2 == pass % 2;
      end
      if (pass == 0) begin
        $display("[%0d] forward: release_before_write, pass 0, loads from the commit to 5 or more cycles after the release",
                 cycle);
      end else begin
        $display("[%0d] forward: release_before_write, pass %0d, as pass 0 with the grant delayed by another column",
                 cycle, pass);
      end

      // Present the blocking stores one cycle ahead
      if (pass > 0) begin
        for (int k = 0; k < COLUMNS; k++) begin
          if (checked[k]) begin
            int blocker;
            blocker = (k + COLUMNS - 1) % COLUMNS;
            put_store(blocker, word_of(blocker, 6 + pass, k), tag, rand64());
          end
        end
        step();
      end

      // Present the stores under test, full words in even columns and the middle bytes in odd ones
      for (int k = 0; k < COLUMNS; k++) begin
        if (checked[k]) begin
          put_store(k, word_of(k, 6 + pass, k), tag, rand64(), k % 2 == 0 ? 8'hff : 8'h3c);
        end
      end
      step();
      idle(2);

      // Commit, then a younger load in every cycle
      put_commit(tag);
      commit_at = cycle + 1;
      for (int i = 0; i <= last_load; i++) begin
        for (int k = 0; k < COLUMNS; k++) begin
          if (checked[k]) begin
            put_load(k, word_of(k, 6 + pass, k), tag + 1);
          end
        end
        step();
      end
      $display("[%0d] forward: release_before_write, commit in cycle %0d, loads in cycles %0d to %0d", cycle, commit_at,
               commit_at, cycle);
      newest_iter = tag + 1;
      settle(30);
    end
  endtask

  // Store followed by a younger load 0, 1 and 2 cycles later, whole words and single bytes
  task automatic test_forward();
    preload();
    for (int pass = 0; pass < 4; pass++) begin
      for (int gap = 0; gap <= 2; gap++) begin
        bit [ITER_W-1:0] tag;
        tag = newest_iter;
        $display("[%0d] forward: pass %0d, load %0d cycles after the store", cycle, pass, gap);
        for (int i = 0; i <= gap; i++) begin
          for (int k = 0; k < COLUMNS; k++) begin
            bit [BE_W-1:0] be;
            be = pass == 0 ? 8'hff : pass == 1 ? 8'h01 << k : pass == 2 ? 8'h0f : 8'ha5;
            if (i == 0) begin
              put_store(k, word_of(k, pass, k), tag, rand64(), be);
            end
            if (i == gap) begin
              put_load(k, word_of(k, pass, k), tag + 1);
            end
          end
          step();
        end
        idle(2);
        // Younger load again after the store has settled in the buffer
        for (int k = 0; k < COLUMNS; k++) begin
          put_load(k, word_of(k, pass, k), tag + 2);
        end
        step();
        newest_iter = tag + 2;
        settle(30);
      end
    end

    forward_youngest();
    release_before_write();

    // Chains of stores to one word with different bytes, loads in between
    $display("[%0d] forward: store chains with partial bytes", cycle);
    for (int i = 0; i < 14; i++) begin
      for (int k = 0; k < COLUMNS; k++) begin
        put_store(k, word_of(k, 3, k), newest_iter + ITER_W'(i / 2), rand64(), BE_W'($urandom) | 8'h01);
        put_load(k, word_of(k, 3, (k + 1) % BANKS), newest_iter + ITER_W'(i / 2 + 1));
      end
      step();
      for (int k = 0; k < COLUMNS; k++) begin
        put_load(k, word_of(k, 3, k), newest_iter + ITER_W'(i / 2 + 1));
      end
      step();
    end
    newest_iter = newest_iter + 8;
    settle();
    for (int k = 0; k < COLUMNS; k++) begin
      put_load(k, word_of(k, 3, k), newest_iter);
    end
    step();
    settle();
  endtask

  // A store of one tag in cycle 0, then a younger load and a second store of the first tag to the same
  // word in cycle 1. The load forwards from the first store, and the second store, checked against the
  // load in the input register, reports it in cycle 4. In columns 6 and 7 the second store's bytes miss
  // the load's byte enables, so no report comes.
  task automatic store_load_same_cycle();
    for (int pass = 0; pass < 2; pass++) begin
      bit [ITER_W-1:0] tag;
      int first_at;
      tag = newest_iter;
      for (int k = 0; k < COLUMNS; k++) begin
        put_store(k, word_of(k, 2, k), tag, rand64(), pass == 0 ? 8'hff : 8'h0f);
      end
      first_at = cycle + 1;
      step();
      for (int k = 0; k < COLUMNS; k++) begin
        put_load(k, word_of(k, 2, k), tag + 1, k < 6 ? 8'hff : 8'h0f);
        put_store(k, word_of(k, 2, k), tag, rand64(), k < 6 ? (pass == 0 ? 8'hff : 8'h81) : 8'hf0);
      end
      step();
      $display("[%0d] misspec: store_load_same_cycle, pass %0d, first store in cycle %0d, report due in cycle %0d",
               cycle, pass, first_at, first_at + 4);
      newest_iter = tag + 1;
      settle(30);
    end
  endtask

  // Late older stores, and commits and squashes around a store and a load
  task automatic test_misspec();
    preload();
    for (int gap = 0; gap <= 2; gap++) begin
      bit [ITER_W-1:0] tag;
      tag = newest_iter;
      $display("[%0d] misspec: older store %0d cycles after the load", cycle, gap);
      for (int i = 0; i <= gap; i++) begin
        for (int k = 0; k < COLUMNS; k++) begin
          if (i == 0) begin
            put_load(k, word_of(k, 0, k), tag + 2, k < 4 ? 8'hff : 8'h0f);
          end
          if (i == gap) begin
            put_store(k, word_of(k, 0, k), tag, rand64(), k < 2 ? 8'hff : k < 4 ? 8'hf0 : k < 6 ? 8'h0f : 8'h01);
          end
        end
        step();
      end
      newest_iter = tag + 2;
      settle(30);
    end

    store_load_same_cycle();

    // Oldest of several younger loads is reported
    $display("[%0d] misspec: oldest of several loads is reported", cycle);
    begin
      bit [ITER_W-1:0] tag;
      tag = newest_iter;
      for (int i = 0; i < 4; i++) begin
        for (int k = 0; k < COLUMNS; k++) begin
          put_load(k, word_of(k, 1, k), tag + ITER_W'(4 - i + (k % 3)));
        end
        step();
      end
      for (int k = 0; k < COLUMNS; k++) begin
        put_store(k, word_of(k, 1, k), tag, rand64());
      end
      step();
      newest_iter = tag + 8;
      settle(30);
    end

    for (int offset = -2; offset <= 2; offset++) begin
      bit [ITER_W-1:0] tag;

      // Commit of the store's own tag around the store, then prove that it drained
      tag = newest_iter;
      $display("[%0d] misspec: commit %0d cycles from a store", cycle, offset);
      for (int i = -2; i <= 2; i++) begin
        if (i == offset) begin
          put_commit(tag);
        end
        if (i == 0) begin
          for (int k = 0; k < COLUMNS; k++) begin
            put_store(k, word_of(k, 4 + offset + 2, k), tag, rand64());
          end
        end
        step();
      end
      newest_iter = tag + 1;
      settle(30);
      advance_tags(140);
      for (int k = 0; k < COLUMNS; k++) begin
        put_load(k, word_of(k, 4 + offset + 2, k), newest_iter);
      end
      step();
      settle(20);

      // Squash of the store's tag around the store
      tag = newest_iter;
      $display("[%0d] misspec: squash %0d cycles from a store", cycle, offset);
      for (int i = -2; i <= 3; i++) begin
        if (i == offset) begin
          put_squash(tag);
        end
        if (i == 0) begin
          for (int k = 0; k < COLUMNS; k++) begin
            put_store(k, word_of(k, 9 + offset + 2, k), tag, rand64());
          end
        end
        if (i == 3) begin
          for (int k = 0; k < COLUMNS; k++) begin
            put_load(k, word_of(k, 9 + offset + 2, k), tag + 1);
          end
        end
        step();
      end
      newest_iter = tag + 1;
      settle(30);
      for (int k = 0; k < COLUMNS; k++) begin
        put_load(k, word_of(k, 9 + offset + 2, k), newest_iter);
      end
      step();
      settle(20);

      // Squash of a load's tag around the load, then an older store to its word
      tag = newest_iter;
      $display("[%0d] misspec: squash %0d cycles from a load", cycle, offset);
      for (int i = -2; i <= 4; i++) begin
        if (i == offset) begin
          put_squash(tag + 1);
        end
        if (i == 0) begin
          for (int k = 0; k < COLUMNS; k++) begin
            put_load(k, word_of(k, 14 + offset + 2, k), tag + 1);
          end
        end
        if (i == 4) begin
          for (int k = 0; k < COLUMNS; k++) begin
            put_store(k, word_of(k, 14 + offset + 2, k), tag, rand64());
          end
        end
        step();
      end
      newest_iter = tag + 1;
      settle(30);

      // Commit of an older tag around a load, then a store of the committed tag to its word
      tag = newest_iter;
      $display("[%0d] misspec: commit %0d cycles from a load", cycle, offset);
      for (int i = -2; i <= 3; i++) begin
        if (i == offset) begin
          put_commit(tag);
        end
        if (i == 0) begin
          for (int k = 0; k < COLUMNS; k++) begin
            put_load(k, word_of(k, 19 + offset + 2, k), tag + 1);
          end
        end
        if (i == 3) begin
          for (int k = 0; k < COLUMNS; k++) begin
            put_store(k, word_of(k, 19 + offset + 2, k), tag, rand64());
          end
        end
        step();
      end
      newest_iter = tag + 1;
      settle(30);
    end
  endtask

  // Full store buffer, with each release making room for the next store. Every column stores and loads
  // in every cycle, and the iteration of cycle n is committed in cycle n + LIVE_LOADS, the live-load
  // bound, which keeps LIVE_LOADS + 7 stores in the buffer, every entry of it. The store of cycle n is
  // released in cycle n + LIVE_LOADS + 8, and the store presented one cycle earlier is written into its
  // slot at the edge that frees it. The load of that cycle reads the word of the released store, moved
  // by the pass's offset, and must return the released store's bytes from the bank, never those of the
  // store written in its place. Words repeat every 64 stores, so no younger store to the word is
  // presented before the load.
  task automatic release_match();
    int lag;
    int release_after;
    lag = LIVE_LOADS;
    release_after = lag + 8;
    if (SB_DEPTH != LIVE_LOADS + 7) begin
      fail($sformatf("commit_squash: release_match needs %0d entries for a full buffer, SB_DEPTH is %0d",
                     LIVE_LOADS + 7, SB_DEPTH));
    end
    for (int offset = -2; offset <= 2; offset++) begin
      bit [ITER_W-1:0] base;
      int total;
      base = newest_iter;
      total = 2 * SB_DEPTH + release_after + 4;
      $display("[%0d] commit_squash: release_match, each store released in cycle %0d after it, loads in cycle %0d after it",
               cycle, release_after, release_after - 1 + offset);
      for (int n = 0; n < total; n++) begin
        int target;
        target = n - (release_after - 1 + offset);
        for (int k = 0; k < COLUMNS; k++) begin
          put_store(k, word_of(k, 8 + (n / 8) % 8, (k + n) % BANKS), base + ITER_W'(n), rand64());
          if (target >= 0) begin
            put_load(k, word_of(k, 8 + (target / 8) % 8, (k + target) % BANKS), base + ITER_W'(n));
          end
        end
        if (n >= lag) begin
          put_commit(base + ITER_W'(n - lag));
        end
        step();
      end
      newest_iter = base + ITER_W'(total - 1);
      settle(30);
    end
  endtask

  task automatic test_commit_squash();
    bit [ITER_W-1:0] tag;
    preload();

    // Squash boundary: accesses in the squash's cycle are deleted, one cycle later they survive
    $display("[%0d] commit_squash: squash boundary at the pins", cycle);
    tag = newest_iter + 1;
    for (int i = 0; i < 6; i++) begin
      if (i == 0) begin
        put_squash(tag);
        put_store(0, word_of(0, 2, 0), tag, rand64());
        put_load(1, word_of(1, 2, 1), tag);
        put_store(4, word_of(4, 2, 4), tag, rand64());
      end
      if (i == 1) begin
        put_store(2, word_of(2, 2, 2), tag, rand64());
        put_load(3, word_of(3, 2, 3), tag);
        put_load(4, word_of(4, 2, 4), tag + 1);
      end
      if (i == 3) begin
        put_store(1, word_of(1, 2, 1), tag - 1, rand64());
        put_store(3, word_of(3, 2, 3), tag - 1, rand64());
      end
      if (i == 4) begin
        put_load(0, word_of(0, 2, 0), tag + 1);
        put_load(2, word_of(2, 2, 2), tag + 1);
      end
      step();
    end
    newest_iter = tag + 1;
    settle(30);

    // Stores that arrive after their iteration's commit drain as committed
    $display("[%0d] commit_squash: stores after their commit", cycle);
    tag = newest_iter;
    put_commit(tag);
    step();
    for (int i = 0; i < 6; i++) begin
      for (int k = 0; k < COLUMNS; k++) begin
        if (i == 0 || i == 4) begin
          put_store(k, word_of(k, 5 + i, k), tag, rand64());
        end
      end
      step();
    end

    // Twice the buffer depth of them with no later commit must drain without overflow
    for (int i = 0; i < 2 * SB_DEPTH; i++) begin
      for (int k = 0; k < COLUMNS; k++) begin
        put_store(k, word_of(k, 20 + i % 8, (k + i) % BANKS), tag, rand64());
      end
      step();
    end
    idle(40);
    begin
      logic [31:0] status;
      apb_read(REG_STATUS, status);
      if (status != 0) begin
        fail($sformatf("commit_squash: STATUS 0x%08h after stores of a committed iteration, expected 0", status));
      end
    end
    newest_iter = tag + 1;
    settle(30);
    advance_tags(150);
    for (int i = 0; i < 2; i++) begin
      for (int k = 0; k < COLUMNS; k++) begin
        put_load(k, word_of(k, 5 + 4 * i, k), newest_iter);
      end
      step();
    end
    settle(20);

    // Commit and squash in one cycle, and a commit then a squash in the next cycle
    $display("[%0d] commit_squash: commit and squash together", cycle);
    tag = newest_iter;
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < COLUMNS; k++) begin
        put_store(k, word_of(k, 12, (k + i) % BANKS), tag + ITER_W'(i), rand64());
      end
      step();
    end
    idle(4);
    put_commit(tag + 1);
    put_squash(tag + 2);
    step();
    put_commit(tag + 1);
    step();
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < COLUMNS; k++) begin
        put_load(k, word_of(k, 12, (k + i) % BANKS), tag + 2);
      end
      step();
    end
    newest_iter = tag + 2;
    settle(30);

    // Bank contention holds committed stores while the tags move on by more than 128
    $display("[%0d] commit_squash: committed stores outlive the tag window", cycle);
    tag = newest_iter;
    for (int i = 0; i < 32; i++) begin
      int column;
      column = i < 16 ? 0 : 1;
      put_store(column, word_of(column, i % 16 + 16, 0), tag + ITER_W'(i / 2), rand64());
      step();
    end
    idle(4);
    newest_iter = tag + 15;
    put_commit(newest_iter);
    step();
    advance_tags(130);
    for (int i = 0; i < 16; i++) begin
      put_load(0, word_of(0, (15 - i) + 16, 0), newest_iter);
      put_load(1, word_of(1, (15 - i) + 16, 1 + i % 7), newest_iter);
      if (i == 2) begin
        put_squash(newest_iter + 1);
      end
      step();
    end
    for (int i = 0; i < 16; i++) begin
      put_load(1, word_of(1, (15 - i) + 16, 0), newest_iter);
      step();
    end
    settle(40);
    for (int i = 0; i < 16; i++) begin
      put_load(0, word_of(0, i + 16, 0), newest_iter);
      put_load(1, word_of(1, i + 16, 1), newest_iter);
      step();
    end
    settle(20);
    release_match();
    squash_sweep(180);
  endtask

  // Offset at a tag boundary, one or 15 to 17 away from it, or at random, within low to high
  function automatic int near_offset(int boundary, int low, int high);
    int steps [9];
    int pick;
    steps = '{0, -1, 1, -15, -16, -17, 15, 16, 17};
    pick = rand_range(0, 13);
    if (pick < 9 && boundary + steps[pick] >= low && boundary + steps[pick] <= high) begin
      return boundary + steps[pick];
    end
    return rand_range(low, high);
  endfunction

  // Squash against the input registers and the history. In the squash's cycle each column presents a
  // store and a load of one word, after two loads of that word in the two cycles before, with tags on
  // both sides of the squash tag. The tags start from a new committed tag in each trial, so the squash
  // tag meets the other tags with every combination of upper and lower halves, with and without a borrow
  // between them. The store reports the oldest younger load that the squash keeps, and forwards to a load
  // in the next cycle if it survives. A store of the squash tag then reports any covered load that stayed.
  // Loads of another word first fill a random number of history entries, so the two history loads take
  // different entries from trial to trial.
  task automatic squash_sweep(int trials);
    $display("[%0d] commit_squash: squash tag against %0d sets of store and load tags", cycle, trials);
    for (int trial = 0; trial < trials; trial++) begin
      bit [ITER_W-1:0] base;
      int squash_at;
      int fillers;
      int row;
      int store_at [COLUMNS];
      int load_at [COLUMNS][4];
      base = last_commit;
      row = trial % 24;

      // Pick the squash offset, often at the window's ends
      case (rand_range(0, 3))
        0: squash_at = rand_range(1, 4);
        1: squash_at = rand_range(120, 127);
        default: squash_at = rand_range(1, 127);
      endcase

      // Pick store and load offsets around it
      for (int k = 0; k < COLUMNS; k++) begin
        if (squash_at <= 126 && rand_range(0, 3) == 0) begin
          store_at[k] = near_offset(squash_at, squash_at, 126);
        end else begin
          store_at[k] = near_offset(squash_at - 1, 0, squash_at - 1);
        end
        for (int i = 0; i < 3; i++) begin
          if (store_at[k] + 1 <= squash_at - 1 && rand_range(0, 1) == 0) begin
            load_at[k][i] = near_offset(squash_at - 1, store_at[k] + 1, squash_at - 1);
          end else begin
            load_at[k][i] = near_offset(squash_at, squash_at > store_at[k] ? squash_at : store_at[k] + 1, 127);
          end
        end
        load_at[k][3] = rand_range(store_at[k] + 1, 127);
      end

      // Fill history entries with loads of another word
      fillers = rand_range(0, 1) == 0 ? 0 : rand_range(1, 27);
      for (int i = 0; i < fillers; i++) begin
        for (int k = 0; k < COLUMNS; k++) begin
          put_load(k, word_of(k, 31, (k + 1) % BANKS), base + 1, 8'h01);
        end
        step();
      end

      // Loads in the two cycles before the squash
      for (int i = 0; i < 2; i++) begin
        for (int k = 0; k < COLUMNS; k++) begin
          put_load(k, word_of(k, row, k), base + ITER_W'(load_at[k][i]));
        end
        step();
      end

      // Squash with a store and a load in the input registers
      put_squash(base + ITER_W'(squash_at));
      for (int k = 0; k < COLUMNS; k++) begin
        put_store(k, word_of(k, row, k), base + ITER_W'(store_at[k]), rand64());
        put_load(k, word_of(k, row, k), base + ITER_W'(load_at[k][2]));
      end
      step();

      // Younger load that forwards from a surviving store, with bytes the next store does not touch
      for (int k = 0; k < COLUMNS; k++) begin
        put_load(k, word_of(k, row, k), base + ITER_W'(load_at[k][3]), 8'h0f);
      end
      step();

      // Store of the squash tag meets only covered loads that stayed
      for (int k = 0; k < COLUMNS; k++) begin
        put_store(k, word_of(k, row, k), base + ITER_W'(squash_at), rand64(), 8'hf0);
      end
      step();
      for (int k = 0; k < COLUMNS; k++) begin
        put_load(k, word_of(k, row, k), base + 8'd127);
      end
      step();

      // Clear the trial and move the committed tag on
      idle(LATENCY + 1);
      put_squash(base + 1);
      step();
      put_commit(base + ITER_W'(rand_range(1, 100)));
      step();
      newest_iter = last_commit + 1;
      for (int k = 0; k < COLUMNS; k++) begin
        store_floor[k] = last_commit;
      end
    end
  endtask

  // Distinct words for the loads of the history overflow, distinct banks in each cycle
  function automatic bit [ADDR_W-1:0] history_word(int column, int index);
    return word_of(column, index % 32, (index + column + (index >= 32 ? 4 : 0)) % BANKS);
  endfunction

  // Each sticky flag, then write-one-to-clear
  task automatic test_errors();
    bit [ITER_W-1:0] tag;
    logic [31:0] expected;
    preload();
    expected = 0;
    apb_expect(REG_STATUS, 32'h0);

    // Buffer overflow in column 0
    $display("[%0d] errors: store buffer overflow in column 0", cycle);
    tag = newest_iter;
    check_data[0] = 1'b0;
    for (int i = 0; i < SB_DEPTH + 8; i++) begin
      put_store(0, word_of(0, i % 32, i % BANKS), tag, rand64());
      step();
    end
    idle(4);
    put_squash(tag);
    step();
    idle(20);
    for (int i = 0; i < 32; i++) begin
      for (int b = 0; b < BANKS; b++) begin
        memory_known[word_of(0, i, b)] = '0;
      end
    end
    check_data[0] = 1'b1;
    expected |= 32'h1;
    apb_expect(REG_STATUS, expected);

    // History overflow in every column
    $display("[%0d] errors: load history overflow in every column", cycle);
    rule_history_on = 1'b0;
    for (int i = 0; i < LH_DEPTH + 6; i++) begin
      for (int k = 0; k < COLUMNS; k++) begin
        put_load(k, history_word(k, i), tag + 1);
      end
      step();
    end
    if (history_overflow != '1) begin
      fail($sformatf("errors: bench expected a history overflow in every column, got %02h", history_overflow));
    end

    // Older stores to the word of the first load left out (no report) and of a recorded load (report)
    for (int k = 0; k < COLUMNS; k++) begin
      put_store(k, history_word(k, LH_DEPTH), tag, rand64());
    end
    step();
    for (int k = 0; k < COLUMNS; k++) begin
      put_store(k, history_word(k, 3), tag, rand64());
    end
    step();
    idle(LATENCY + 4);
    put_squash(tag + 1);
    step();
    put_commit(tag + 1);
    step();
    rule_history_on = 1'b1;
    newest_iter = tag + 2;
    expected |= 32'hff00;
    apb_expect(REG_STATUS, expected);

    // Two loads to bank 5 in one cycle; column 2 wins
    $display("[%0d] errors: bank conflict", cycle);
    rule_banks_on = 1'b0;
    put_load(2, word_of(2, 3, 5), newest_iter);
    put_load(3, word_of(3, 3, 5), newest_iter);
    step();
    rule_banks_on = 1'b1;
    idle(LATENCY + 4);
    expected |= 32'h1 << (16 + 5);
    apb_expect(REG_STATUS, expected);

    // Columns 4 and 5 store to bank 0 in every cycle, which breaks the distinct-bank rule
    $display("[%0d] errors: two columns storing to one bank overflow", cycle);
    rule_banks_on = 1'b0;
    check_data[4] = 1'b0;
    check_data[5] = 1'b0;
    tag = newest_iter;
    for (int n = 0; n < 200; n++) begin
      put_store(4, word_of(4, n % 32, 0), tag + ITER_W'(n), rand64());
      put_store(5, word_of(5, n % 32, 0), tag + ITER_W'(n), rand64());
      if (n >= LIVE_LOADS) begin
        put_commit(tag + ITER_W'(n - LIVE_LOADS));
      end
      step();
    end
    rule_banks_on = 1'b1;
    idle(4);
    put_commit(tag + ITER_W'(199));
    step();
    newest_iter = tag + ITER_W'(200);
    idle(200);
    for (int i = 0; i < 32; i++) begin
      memory_known[word_of(4, i, 0)] = '0;
      memory_known[word_of(5, i, 0)] = '0;
    end
    check_data[4] = 1'b1;
    check_data[5] = 1'b1;
    expected |= 32'h30;
    apb_expect(REG_STATUS, expected);

    // Clear one flag, then the rest
    $display("[%0d] errors: write-one-to-clear", cycle);
    apb_write(REG_STATUS, 32'h0);
    apb_expect(REG_STATUS, expected);
    apb_write(REG_STATUS, 32'h200);
    expected &= ~32'h200;
    apb_expect(REG_STATUS, expected);
    apb_write(REG_STATUS, 32'h1 << 21 | 32'h10);
    expected &= ~(32'h1 << 21 | 32'h10);
    apb_expect(REG_STATUS, expected);
    apb_write(REG_STATUS, 32'hffff_ffff);
    apb_expect(REG_STATUS, 32'h0);

    // Normal traffic still works afterwards
    traffic_defaults();
    run_random(300);
    settle();
    apb_expect(REG_STATUS, 32'h0);
  endtask

  // Pairs of columns alternate between two banks one entry out of phase
  task automatic test_drain_skew();
    int lag;
    int total;
    bit [ITER_W-1:0] iter;
    logic [31:0] status;
    lag = LIVE_LOADS;
    total = 800;
    preload();
    $display("[%0d] drain_skew: %0d cycles, columns in pairs alternate banks out of phase", cycle, total);
    window_start = cycle + lag + 40;
    window_end = cycle + total - 20;
    iter = newest_iter;
    for (int n = 0; n < total; n++) begin
      for (int k = 0; k < COLUMNS; k++) begin
        int pair_bank;
        int previous_bank;
        pair_bank = (k & ~1) + ((k + n) % 2);
        previous_bank = (k & ~1) + ((k + n + 1) % 2);
        put_store(k, word_of(k, 0, pair_bank), iter, rand64());
        if (n > 0) begin
          put_load(k, word_of(k, 0, previous_bank), iter);
        end
      end
      if (n >= lag) begin
        put_commit(iter - ITER_W'(lag));
      end
      step();
      iter++;
    end
    newest_iter = iter;
    settle();
    apb_read(REG_STATUS, status);
    if (status != 0) begin
      fail($sformatf("drain_skew: STATUS 0x%08h, expected 0", status));
    end
    $display("[%0d] drain_skew: %0.3f stores per cycle seen back", cycle,
             real'(window_stores) / real'(window_end - window_start));
    if (window_stores != COLUMNS * (window_end - window_start)) begin
      fail($sformatf("drain_skew: %0d stores seen back in the window, expected %0d", window_stores,
                     COLUMNS * (window_end - window_start)));
    end
    drain_order();
  endtask

  // Every column stores once, one column per cycle, and one commit releases them all. Each bank then
  // writes its stores one per cycle in arrival order, the n-th at edge x+7+n for a commit in cycle x, so a
  // load of another column presented in cycle x+4+n sees the n-th store only if the grants kept that order.
  // Each round puts three columns on one bank: the first sets the round-robin pointer so that it favours
  // the third over the second, and only the stamps give the second its turn. Every ordered pair of columns
  // takes the last two places twice, on banks with complementary numbers.
  task automatic drain_order();
    int pairs [$];
    int pair_bank [$];
    for (int older = 0; older < COLUMNS; older++) begin
      for (int younger = 0; younger < COLUMNS; younger++) begin
        if (older != younger) begin
          pairs.push_back(older * COLUMNS + younger);
          pair_bank.push_back(rand_range(0, BANKS - 1));
        end
      end
    end
    $display("[%0d] drain_skew: grant order by arrival stamp, %0d rounds", cycle, 2 * pairs.size());
    for (int round = 0; round < 2 * pairs.size(); round++) begin
      int older;
      int younger;
      int setter;
      int distance;
      int bank;
      int order [$];
      int owner [BANKS][$];
      bit [ADDR_W-1:0] word [BANKS][$];
      int longest;
      bit [ITER_W-1:0] tag;
      tag = newest_iter;
      for (int b = 0; b < BANKS; b++) begin
        owner[b].delete();
        word[b].delete();
      end

      // Pick the three columns on the shared bank
      older = pairs[round % pairs.size()] / COLUMNS;
      younger = pairs[round % pairs.size()] % COLUMNS;
      distance = (younger - older + COLUMNS) % COLUMNS;
      if (distance >= 2) begin
        setter = (older + rand_range(1, distance - 1)) % COLUMNS;
      end else begin
        setter = older;
        while (setter == older || setter == younger) begin
          setter = rand_range(0, COLUMNS - 1);
        end
      end
      bank = round < pairs.size() ? pair_bank[round] : BANKS - 1 - pair_bank[round - pairs.size()];

      // Arrival order: the three in turn, the other columns anywhere on other banks
      order.delete();
      order.push_back(setter);
      order.push_back(older);
      order.push_back(younger);
      for (int column = 0; column < COLUMNS; column++) begin
        if (column != setter && column != older && column != younger) begin
          order.insert(rand_range(0, order.size()), column);
        end
      end

      // Stores in arrival order, then the commit
      foreach (order[i]) begin
        int column;
        int target;
        column = order[i];
        target = bank;
        if (column != setter && column != older && column != younger) begin
          target = (bank + rand_range(1, BANKS - 1)) % BANKS;
        end
        owner[target].push_back(column);
        word[target].push_back(word_of(column, 8 + round % 16, target));
        put_store(column, word_of(column, 8 + round % 16, target), tag, rand64());
        step();
      end
      put_commit(tag);
      step();
      newest_iter = tag + 1;

      // One load per bank and cycle on the store of that rank, from another column
      idle(3);
      longest = 0;
      for (int b = 0; b < BANKS; b++) begin
        if (owner[b].size() > longest) begin
          longest = owner[b].size();
        end
      end
      for (int rank = 0; rank < longest; rank++) begin
        bit [COLUMNS-1:0] busy;
        busy = '0;
        for (int b = 0; b < BANKS; b++) begin
          if (rank < owner[b].size()) begin
            int reader;
            reader = (owner[b][rank] + 1) % COLUMNS;
            while (busy[reader] || reader == owner[b][rank]) begin
              reader = (reader + 1) % COLUMNS;
            end
            busy[reader] = 1'b1;
            put_load(reader, word[b][rank], newest_iter);
          end
        end
        step();
      end
      if (trace) begin
        $display("trace drain round %0d: bank %0d gets columns %0d, %0d, %0d; deepest bank %0d", round, bank, setter,
                 older, younger, longest);
      end
      idle(14 - longest);
    end
    settle();
  endtask

  task automatic test_apb();
    logic [31:0] data;
    bit [ITER_W-1:0] tag;

    // Reset values
    $display("[%0d] apb: reset values", cycle);
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_CTRL, 32'h0000_01ff);
    apb_expect(REG_STATUS, 32'h0);
    apb_expect(REG_BIST_CTRL, 32'h0);
    apb_expect(REG_BIST_STATUS, 32'h0);

    // Read-only registers keep their value
    begin
      logic [31:0] rdata;
      bit error;
      bit done;
      apb_transfer(1'b1, REG_ID, 32'h1234_5678, rdata, error, done);
      apb_transfer(1'b1, REG_BIST_STATUS, 32'hffff_ffff, rdata, error, done);
    end
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_BIST_STATUS, 32'h0);

    // CTRL read back
    $display("[%0d] apb: CTRL read back", cycle);
    apb_write(REG_CTRL, 32'h0000_00a5);
    apb_expect(REG_CTRL, 32'h0000_00a5);
    apb_write(REG_CTRL, 32'h0000_015a);
    apb_expect(REG_CTRL, 32'h0000_015a);
    apb_write(REG_CTRL, 32'hffff_ffff);
    apb_expect(REG_CTRL, 32'h0000_01ff);

    // Unmapped offsets answer with an error and change nothing
    $display("[%0d] apb: unmapped offsets", cycle);
    begin
      logic [11:0] offsets [8];
      offsets = '{12'h014, 12'h018, 12'h020, 12'h100, 12'h800, 12'hffc, 12'h002, 12'h005};
      foreach (offsets[i]) begin
        apb_read(offsets[i], data, 1'b1);
        if (data != 0) begin
          fail($sformatf("APB read of unmapped 0x%03h returned 0x%08h, expected 0", offsets[i], data));
        end
        apb_write(offsets[i], 32'h0, 1'b1);
      end
    end
    apb_expect(REG_CTRL, 32'h0000_01ff);
    apb_expect(REG_STATUS, 32'h0);
    apb_expect(REG_BIST_CTRL, 32'h0);

    // STATUS is write-one-to-clear
    $display("[%0d] apb: STATUS write-one-to-clear", cycle);
    preload();
    rule_banks_on = 1'b0;
    put_load(0, word_of(0, 1, 3), newest_iter);
    put_load(1, word_of(1, 1, 3), newest_iter);
    step();
    rule_banks_on = 1'b1;
    idle(LATENCY + 4);
    apb_expect(REG_STATUS, 32'h0008_0000);
    apb_write(REG_STATUS, 32'h0000_0000);
    apb_expect(REG_STATUS, 32'h0008_0000);
    apb_write(REG_STATUS, 32'h0007_ffff);
    apb_expect(REG_STATUS, 32'h0008_0000);
    apb_write(REG_STATUS, 32'h0008_0000);
    apb_expect(REG_STATUS, 32'h0);

    // Tile enable off: column 0 ignores its requests
    $display("[%0d] apb: tile enable off for column 0", cycle);
    tag = newest_iter;
    for (int k = 0; k < COLUMNS; k++) begin
      put_load(k, word_of(k, 2, k), tag + 1);
    end
    step();
    write_control(32'h0000_01fe);
    for (int i = 0; i < 3; i++) begin
      for (int k = 0; k < COLUMNS; k++) begin
        put_store(k, word_of(k, 2, k), tag, rand64());
        put_load(k, word_of(k, 4 + i, (k + 1) % BANKS), tag + 1);
      end
      step();
    end
    idle(LATENCY + 4);
    write_control(32'h0000_01ff);
    for (int k = 0; k < COLUMNS; k++) begin
      put_load(k, word_of(k, 2, k), tag + 1);
    end
    step();
    newest_iter = tag + 1;
    settle(30);

    // Misspeculation check off, then on again
    $display("[%0d] apb: MIS_EN off", cycle);
    write_control(32'h0000_00ff);
    tag = newest_iter;
    for (int k = 0; k < COLUMNS; k++) begin
      put_load(k, word_of(k, 3, k), tag + 1);
    end
    step();
    for (int k = 0; k < COLUMNS; k++) begin
      put_store(k, word_of(k, 3, k), tag, rand64());
    end
    step();
    newest_iter = tag + 1;
    settle(30);
    write_control(32'h0000_01ff);
    tag = newest_iter;
    for (int k = 0; k < COLUMNS; k++) begin
      put_load(k, word_of(k, 3, k), tag + 1);
    end
    step();
    for (int k = 0; k < COLUMNS; k++) begin
      put_store(k, word_of(k, 3, k), tag, rand64());
    end
    step();
    newest_iter = tag + 1;
    settle(30);
    apb_expect(REG_CTRL, 32'h0000_01ff);
    apb_expect(REG_STATUS, 32'h0);
  endtask

  // One APB transfer with a reset in one of its pclk cycles
  task automatic reset_in_transfer(int kind, int position, logic [31:0] value, logic [31:0] previous);
    logic [31:0] rdata;
    bit error;
    bit done;
    fork
      apb_transfer(1'b1, REG_CTRL, value, rdata, error, done, 60);
      begin
        repeat (position + 1) begin
          @(negedge pclk);
        end
        #3;
        if (kind != 1) begin
          rst_n = 1'b0;
          model_core_reset();
        end
        if (kind != 0) begin
          presetn = 1'b0;
          apb_abort = 1'b1;
        end
        #(RESET_NS);
        rst_n = 1'b1;
        presetn = 1'b1;
        apb_abort = 1'b0;
        accept_from = cycle + 7;
      end
    join
    repeat (8) begin
      @(negedge pclk);
    end
    apb_read(REG_CTRL, rdata);
    if (kind != 1) begin
      if (rdata != 32'h1ff) begin
        fail($sformatf("reset kind %0d in APB cycle %0d: CTRL 0x%08h after the core reset, expected 0x1ff", kind,
                       position, rdata));
      end
    end else if (rdata != value && rdata != previous) begin
      fail($sformatf("APB reset in APB cycle %0d: CTRL 0x%08h, expected 0x%08h or 0x%08h", position, rdata, value,
                     previous));
    end else if (done && !error && rdata != value) begin
      fail($sformatf("APB reset in APB cycle %0d: write completed but CTRL 0x%08h", position, rdata));
    end

    // The next access works normally
    apb_write(REG_CTRL, 32'h1ff);
    apb_expect(REG_CTRL, 32'h1ff);
  endtask

  // A core reset alone, then a CTRL write with its setup phase in pclk cycle 'position' after the release
  // and a read of ID. A write that gets apb_pslverr writes nothing and leaves no request behind.
  task automatic access_after_core_reset(int position);
    logic [31:0] value;
    logic [31:0] rdata;
    logic [31:0] id;
    bit error;
    bit id_error;
    bit done;
    int length;
    value = 32'h1ff ^ (32'h1 << position);
    @(negedge clk);
    #0.1;
    rst_n = 1'b0;
    model_core_reset();
    #(RESET_NS);

    // Release 0.1 ns after a falling clk edge and away from the pclk edges
    @(negedge clk);
    #0.1;
    while ($realtime - pclk_rise < 0.2 || $realtime - pclk_rise > PCLK_NS - 0.2) begin
      @(negedge clk);
      #0.1;
    end
    rst_n = 1'b1;
    accept_from = cycle + 6;
    repeat (position) begin
      @(posedge pclk);
    end

    // Write with its setup phase in this cycle, then read ID
    apb_transfer(1'b1, REG_CTRL, value, rdata, error, done);
    length = apb_last_cycles;
    apb_transfer(1'b0, REG_ID, 32'h0, id, id_error, done);
    $display("[%0d] reset: CTRL write in pclk cycle %0d after the core reset: apb_pslverr %0b, ID read 0x%08h", cycle,
             position, error, id);
    if (error && (rdata != 0 || length != 2)) begin
      fail($sformatf("APB write in pclk cycle %0d after the core reset: apb_pslverr after %0d cycles with data 0x%08h, expected the first access-phase cycle and 0",
                     position, length, rdata));
    end
    if (error && position >= 5) begin
      fail($sformatf("APB write in pclk cycle %0d after the core reset: apb_pslverr", position));
    end
    if (id_error && position >= 2) begin
      fail($sformatf("APB read after a write in pclk cycle %0d after the core reset: apb_pslverr", position));
    end
    if (!id_error && id != ID_VALUE) begin
      fail($sformatf("APB read of ID after a write in pclk cycle %0d after the core reset: 0x%08h", position, id));
    end

    // A refused write wrote nothing
    apb_expect(REG_CTRL, error ? 32'h1ff : value);
    apb_write(REG_CTRL, 32'h1ff);
  endtask

  task automatic test_reset();
    int length;
    logic [31:0] data;
    bit [ITER_W-1:0] tag;
    preload();
    traffic_defaults();

    // Core reset alone in mid-traffic
    $display("[%0d] reset: core reset in mid-traffic", cycle);
    run_random(200);
    fork
      run_random(300);
      begin
        idle(40);
        core_reset_pulse(1'b0);
      end
    join
    settle();

    // APB reset alone in mid-traffic: the core keeps running and keeps its registers
    $display("[%0d] reset: APB reset in mid-traffic", cycle);
    rule_banks_on = 1'b0;
    put_load(6, word_of(6, 1, 2), newest_iter);
    put_load(7, word_of(7, 1, 2), newest_iter);
    step();
    rule_banks_on = 1'b1;
    idle(LATENCY + 4);
    write_control(32'h0000_017f);
    active_columns = 8'h7f;
    fork
      run_random(300);
      begin
        idle(50);
        apb_reset_pulse();
      end
    join
    active_columns = 8'hff;
    settle();
    repeat (6) begin
      @(negedge pclk);
    end
    apb_expect(REG_CTRL, 32'h0000_017f);
    apb_expect(REG_STATUS, 32'h0004_0000);
    apb_write(REG_STATUS, 32'hffff_ffff);
    write_control(32'h0000_01ff);

    // Both resets together in mid-traffic
    $display("[%0d] reset: both resets in mid-traffic", cycle);
    fork
      run_random(300);
      begin
        idle(60);
        core_reset_pulse(1'b1);
      end
    join
    settle();

    // First accepted cycle after a core reset, with requests in the cycle before it ignored
    $display("[%0d] reset: first accepted cycle after a core reset", cycle);
    idle(100);
    core_reset_pulse(1'b0);
    while (cycle + 1 < accept_from - 1) begin
      step();
    end
    put_load(0, word_of(0, 6, 0), 8'd10);
    put_store(1, word_of(1, 6, 1), 8'd9, rand64());
    step();
    put_load(2, word_of(2, 6, 2), 8'd10);
    put_store(3, word_of(3, 6, 3), 8'd9, rand64());
    put_store(4, word_of(4, 6, 4), 8'd9, rand64());
    put_load(5, word_of(5, 6, 5), 8'd10);
    step();
    put_load(3, word_of(3, 6, 3), 8'd10);
    put_load(4, word_of(4, 6, 5), 8'd10);
    step();
    put_load(4, word_of(4, 6, 4), 8'd10);
    put_store(5, word_of(5, 6, 5), 8'd9, rand64());
    step();
    newest_iter = 8'd10;
    settle();

    // First accepted cycle after both resets
    $display("[%0d] reset: first accepted cycle after both resets", cycle);
    core_reset_pulse(1'b1);
    while (cycle + 1 < accept_from) begin
      step();
    end
    put_load(6, word_of(6, 7, 6), 8'd20);
    put_store(7, word_of(7, 7, 7), 8'd19, rand64());
    step();
    put_load(7, word_of(7, 7, 7), 8'd20);
    step();
    newest_iter = 8'd20;
    settle();

    // APB access during a core reset
    $display("[%0d] reset: APB access during a core reset", cycle);
    fork
      core_reset_pulse(1'b0);
      begin
        repeat (6) begin
          @(negedge pclk);
        end
        apb_read(REG_ID, data, 1'b1);
      end
    join
    repeat (8) begin
      @(negedge pclk);
    end
    apb_expect(REG_ID, ID_VALUE);

    // First APB access after an APB reset
    $display("[%0d] reset: first APB access after an APB reset", cycle);
    apb_reset_pulse();
    repeat (3) begin
      @(negedge pclk);
    end
    apb_expect(REG_ID, ID_VALUE);

    // Each reset in each pclk cycle of a transfer
    apb_expect(REG_ID, ID_VALUE);
    length = apb_last_cycles;
    $display("[%0d] reset: a transfer takes %0d pclk cycles; resets in each", cycle, length);
    for (int position = 0; position <= length; position++) begin
      for (int kind = 0; kind < 3; kind++) begin
        reset_in_transfer(kind, position, position % 2 ? 32'h0000_0055 : 32'h0000_00aa, 32'h1ff);
        column_enable = '1;
        mis_enable = 1'b1;
      end
    end

    // First access in each pclk cycle after a core reset
    for (int position = 1; position <= 6; position++) begin
      access_after_core_reset(position);
    end

    // A core reset with test_mode high, which bypasses the reset synchronisers: it still
    // clears CTRL, and an APB access during it still gets apb_pslverr
    $display("[%0d] reset: core reset through the test-mode bypass", cycle);
    idle(LATENCY + 4);
    test_mode = 1'b1;
    idle(4);
    apb_write(REG_CTRL, 32'h0000_0155);
    apb_expect(REG_CTRL, 32'h0000_0155);
    fork
      core_reset_pulse(1'b0);
      begin
        repeat (6) begin
          @(negedge pclk);
        end
        apb_read(REG_ID, data, 1'b1);
      end
    join
    repeat (8) begin
      @(negedge pclk);
    end
    apb_expect(REG_CTRL, 32'h1ff);
    apb_expect(REG_ID, ID_VALUE);
    column_enable = '1;
    mis_enable = 1'b1;
    test_mode = 1'b0;
    idle(8);

    // Traffic still works after all that
    idle(20);
    run_random(200);
    settle();
    apb_expect(REG_STATUS, 32'h0);
  endtask

  // Wait for BIST to finish and return BIST_STATUS
  task automatic bist_run(output logic [31:0] status);
    logic [31:0] data;
    int polls;
    idle(LATENCY + 4);
    bist_busy = 1'b1;
    apb_write(REG_BIST_CTRL, 32'h1);
    bist_started = 1'b1;
    apb_expect(REG_BIST_CTRL, 32'h1);
    apb_expect(REG_BIST_STATUS, 32'h0, 32'h1);
    polls = 0;
    forever begin
      apb_read(REG_BIST_CTRL, data);
      if (data[0] == 1'b0) begin
        break;
      end
      polls++;
      if (polls > 2000) begin
        fail("BIST still busy after 2000 polls");
        break;
      end
    end
    apb_read(REG_BIST_STATUS, status);
    idle(4);
    bist_busy = 1'b0;
    bist_started = 1'b0;
    forget_memory();
    $display("[%0d] BIST finished after %0d polls, BIST_STATUS 0x%08h", cycle, polls, status);
  endtask

  task automatic test_bist();
    logic [31:0] status;
    bit [ITER_W-1:0] tag;
    preload();
    traffic_defaults();
    tag = newest_iter;

    // A load before BIST stays in the history
    for (int k = 0; k < COLUMNS; k++) begin
      put_load(k, word_of(k, 0, k), tag + 2);
    end
    step();
    idle(LATENCY + 4);

    // Requests during BIST are ignored: no data, no misspeculation from an older store
    $display("[%0d] bist: start with traffic presented", cycle);
    fork
      bist_run(status);
      begin
        wait (bist_started);
        idle(2);
        for (int i = 0; i < 200; i++) begin
          for (int k = 0; k < COLUMNS; k++) begin
            put_load(k, word_of(k, 1, (k + i) % BANKS), tag + 2);
            put_store(k, word_of(k, 0, k), tag + 1, rand64());
          end
          step();
        end
      end
    join
    if (status != 32'h0000_0001) begin
      fail($sformatf("bist: BIST_STATUS 0x%08h, expected 0x00000001 (DONE, no FAIL)", status));
    end
    apb_write(REG_BIST_CTRL, 32'h0);
    apb_expect(REG_BIST_STATUS, 32'h1);
    newest_iter = tag + 2;
    settle();

    // Traffic after BIST, on a freshly written memory
    $display("[%0d] bist: traffic after BIST", cycle);
    preload();
    run_random(400);
    settle();
    apb_expect(REG_STATUS, 32'h0);
  endtask

  task automatic test_bist_fault();
    logic [31:0] status;
    $display("[%0d] bist_fault: stuck-at-0 on bit 37 of row 77 in every macro", cycle);
    fakeregfile_fault::fault_bit = 37;
    fakeregfile_fault::fault_row = 77;
    bist_run(status);
    if (status != 32'hffff_0003) begin
      fail($sformatf("bist_fault: BIST_STATUS 0x%08h, expected 0xffff0003 (DONE, FAIL, every macro)", status));
    end

    // A second run with the fault removed passes and clears the result
    $display("[%0d] bist_fault: fault removed, BIST again", cycle);
    fakeregfile_fault::fault_bit = -1;
    bist_run(status);
    if (status != 32'h0000_0001) begin
      fail($sformatf("bist_fault: BIST_STATUS 0x%08h after the fault was removed, expected 0x00000001", status));
    end

    // Traffic works afterwards
    preload();
    traffic_defaults();
    run_random(200);
    settle();
  endtask

  // Tags across the whole window and through the wrap from 255 to 0
  task automatic test_tag_window();
    bit [ITER_W-1:0] tag;
    preload();
    traffic_defaults();
    window_max = 126;
    rate_advance = 70;
    rate_commit = 8;
    $display("[%0d] tag_window: random traffic with tags spread over 126", cycle);
    run_random(2500);
    settle();

    // Distance 127 from a committed store, 126 between live tags
    $display("[%0d] tag_window: tags at the window edges", cycle);
    tag = newest_iter;
    put_commit(tag);
    step();
    for (int k = 0; k < COLUMNS; k++) begin
      put_store(k, word_of(k, 0, k), tag, rand64());
    end
    step();
    for (int k = 0; k < COLUMNS; k++) begin
      put_store(k, word_of(k, 1, k), tag + 1, rand64());
    end
    step();
    for (int k = 0; k < COLUMNS; k++) begin
      put_store(k, word_of(k, 2, k), tag + 126, rand64());
    end
    step();
    for (int k = 0; k < COLUMNS; k++) begin
      put_load(k, word_of(k, 0, k), tag + 127);
    end
    step();
    for (int k = 0; k < COLUMNS; k++) begin
      put_load(k, word_of(k, 1, k), tag + 127);
    end
    step();
    for (int k = 0; k < COLUMNS; k++) begin
      put_load(k, word_of(k, 2, k), tag + 127);
    end
    step();
    for (int k = 0; k < COLUMNS; k++) begin
      put_load(k, word_of(k, 2, k), tag + 2);
    end
    step();
    idle(LATENCY + 4);

    // Late store of tag + 1 against loads at distance 126 and 1
    for (int k = 0; k < COLUMNS; k++) begin
      put_load(k, word_of(k, 3, k), k % 2 ? tag + 127 : tag + 2);
    end
    step();
    for (int k = 0; k < COLUMNS; k++) begin
      put_store(k, word_of(k, 3, k), tag + 126, rand64(), 8'h0f);
    end
    step();
    newest_iter = tag + 127;
    settle();

    // Oldest hit among loads in different distance groups: every pair of groups, then random spreads
    $display("[%0d] tag_window: oldest of loads spread over the window", cycle);
    for (int trial = 0; trial < 48; trial++) begin
      bit [ITER_W-1:0] store_tag;
      int store_at;
      store_tag = newest_iter;
      store_at = 2 + trial % 2;
      for (int i = 0; i <= store_at; i++) begin
        for (int k = 0; k < COLUMNS; k++) begin
          if (i < 3) begin
            put_load(k, word_of(k, 24 + trial % 8, k), store_tag + ITER_W'(spread_distance(trial, i, k)), random_be() | 8'h10);
          end
          if (i == store_at) begin
            put_store(k, word_of(k, 24 + trial % 8, k), store_tag, rand64(), 8'hf0);
          end
        end
        step();
      end
      idle(3);
      put_squash(store_tag + 1);
      step();
      put_commit(store_tag);
      step();
      newest_iter = store_tag + 1;
    end
    settle();
    oldest_sweep();
  endtask

  // Oldest hit in every history entry. Each trial fills entries 0 to 31 in order, one load per cycle,
  // and entries p and p + 16 share a word. A store to each word then reports the nearer of its two
  // loads. Over 32 trials every entry holds the reported load with each of the 16 values of the lower
  // distance bits, beside a second hit of the same upper bits and a larger lower value, a farther hit
  // with a smaller lower value, or no second hit. The load of entry 31 also meets its first store in the
  // input register.
  task automatic oldest_sweep();
    $display("[%0d] tag_window: oldest hit in every history entry with every lower distance", cycle);
    for (int trial = 0; trial < 32; trial++) begin
      bit [ITER_W-1:0] store_tag;
      int distance [COLUMNS][32];
      store_tag = last_commit + 1;

      // Distances of the reported load and of its partner
      for (int k = 0; k < COLUMNS; k++) begin
        for (int p = 0; p < 16; p++) begin
          int near;
          int far;
          int low;
          int group;
          int variant;
          near = trial < 16 ? p : p + 16;
          far = trial < 16 ? p + 16 : p;
          low = (trial + near + 3 * k) % 16;
          group = rand_range(low == 0 ? 1 : 0, low == 15 ? 6 : 7);
          distance[k][near] = 16 * group + low;
          variant = rand_range(0, 2);
          if (variant == 0 && (low == 15 || (group == 7 && low == 14))) begin
            variant = 1;
          end
          if (variant == 1 && group == 7) begin
            variant = 2;
          end
          case (variant)
            0: distance[k][far] = 16 * group + rand_range(low + 1, group == 7 ? 14 : 15);
            1: begin
              int far_group;
              far_group = rand_range(group + 1, 7);
              distance[k][far] = 16 * far_group + rand_range(0, far_group == 7 ? 14 : (low > 0 ? low - 1 : 15));
            end
            default: distance[k][far] = 0;
          endcase
        end
      end

      // One load per cycle into entries 0 to 31, then one store per word
      for (int i = 0; i < 48; i++) begin
        for (int k = 0; k < COLUMNS; k++) begin
          int p;
          if (i < 32) begin
            p = i % 16;
            put_load(k, word_of(k, p, (p + k) % BANKS), store_tag + ITER_W'(distance[k][i]));
          end
          if (i >= 31) begin
            p = i == 31 || i == 47 ? 15 : i - 32;
            put_store(k, word_of(k, p, (p + k) % BANKS), store_tag, rand64());
          end
        end
        step();
      end

      // Clear the loads and commit the stores
      idle(LATENCY + 1);
      put_squash(store_tag + 1);
      step();
      put_commit(store_tag + ITER_W'(rand_range(0, 60)));
      step();
      newest_iter = last_commit + 1;
    end
    for (int k = 0; k < COLUMNS; k++) begin
      store_floor[k] = last_commit;
    end
  endtask

  // Load distance for a spread trial. The first 28 trials put two loads in each pair of the eight
  // groups of 16, the nearer one first in odd columns.
  function automatic int spread_distance(int trial, int load, int column);
    int group;
    int pair;
    group = rand_range(0, 7);
    pair = 0;
    for (int low = 0; low < 8; low++) begin
      for (int high = low + 1; high < 8; high++) begin
        if (pair == trial && load < 2) begin
          group = (load == 0) == (column % 2 == 0) ? high : low;
        end
        pair++;
      end
    end
    return rand_range(group == 0 ? 1 : 16 * group, group == 7 ? 126 : 16 * group + 15);
  endfunction

  // ---------------------------------------------------------------------------
  // Main

  initial begin
    int watchdog_us;
    errors = 0;
    cycle = 0;
    latency_min = NEVER;
    latency_max = 0;
    loads_returned = 0;
    window_start = NEVER;
    window_end = NEVER;
    window_loads = 0;
    window_stores = 0;
    bytes_checked = 0;
    bytes_forwarded = 0;
    reports_checked = 0;
    apb_last_cycles = 0;
    bist_started = 1'b0;
    history_overflow = '0;
    last_commit = '0;
    for (int k = 0; k < COLUMNS; k++) begin
      last_store_valid[k] = 1'b0;
      last_store_iter[k] = '0;
      store_floor[k] = '0;
    end
    forget_memory();
    rules_on = 1'b1;
    rule_banks_on = 1'b1;
    rule_history_on = 1'b1;
    check_data = '1;
    check_reports = '1;
    column_enable = '1;
    mis_enable = 1'b1;
    bist_busy = 1'b0;
    accept_from = NEVER;
    ignore_until = 0;
    commit_valid = 1'b0;
    newest_iter = 8'd0;
    apb_abort = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    presetn = 1'b0;
    clear_requests();
    drive_pins();
    traffic_defaults();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("max_errors=%d", max_errors)) begin
      max_errors = 40;
    end
    watchdog_us = 200;
    $display("tourmalet_lsu_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run longer than %0d us", watchdog_us));
        $finish;
      end
    join_none
    power_on_reset();
    case (test_name)
      "virus": test_virus();
      "virus_bound": test_virus_bound();
      "random": test_random();
      "forward": test_forward();
      "misspec": test_misspec();
      "commit_squash": test_commit_squash();
      "errors": test_errors();
      "drain_skew": test_drain_skew();
      "apb": test_apb();
      "reset": test_reset();
      // good memory, then a stuck-at cell
      "bist": begin
        test_bist();
        test_bist_fault();
      end
      "bist_fault": test_bist_fault();
      "tag_window": test_tag_window();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    idle(LATENCY + 8);
    print_latency();
    $display("tourmalet_lsu_tb: %0d cycles, %0d loads returned, %0d bytes checked (%0d from pending stores), %0d reports checked, %0d errors",
             cycle, loads_returned, bytes_checked, bytes_forwarded, reports_checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
