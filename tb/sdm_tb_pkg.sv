// -----------------------------------------------------------------------------
// sdm_tb_pkg.sv    Testbench AXI4-Lite master and LLR scoreboard
// -----------------------------------------------------------------------------

package sdm_tb_pkg;

  // ---------------------------------------------------------------------------
  // Responses and word states
  // ---------------------------------------------------------------------------

  localparam bit [1:0] RESP_OKAY   = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;
  localparam bit [1:0] RESP_DECERR = 2'b11;

  // Word state at accept
  localparam bit [1:0] WORD_ON    = 2'd0;
  localparam bit [1:0] WORD_OFF   = 2'd1;
  localparam bit [1:0] WORD_RESET = 2'd2;

  localparam int GRACE_CYCLES = 4;
  localparam int DROPS_LIMIT  = 65535;

  function automatic string response_name(bit [1:0] response);
    case (response)
      RESP_OKAY:   return "OKAY";
      RESP_SLVERR: return "SLVERR";
      RESP_DECERR: return "DECERR";
      default:     return "EXOKAY";
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // One AXI4-Lite access
  // ---------------------------------------------------------------------------

  class axi_op;
    // Request fields
    bit        do_write;
    bit        do_read;
    bit [11:0] write_address;
    bit [31:0] write_data;
    bit [3:0]  write_strobe;
    bit [11:0] read_address;

    // Expected answer
    bit [1:0]  expected_write_response;
    bit [1:0]  expected_read_response;
    bit        check_data;
    bit [31:0] expected_data;
    bit [31:0] data_mask;
    bit        may_abandon;

    // Observed answer
    bit [1:0]  write_response;
    bit [1:0]  read_response;
    bit [31:0] read_data;
    bit        done;
    bit        abandoned;
    longint    start_cycle;
    longint    end_cycle;
    longint    read_accept_cycle;
    longint    response_cycle;

    function new();
      read_accept_cycle = -1;
      response_cycle    = -1;
    endfunction

    static function axi_op write_access(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF,
                                        bit [1:0] response = RESP_OKAY);
      axi_op op;
      op                         = new();
      op.do_write                = 1'b1;
      op.write_address           = address;
      op.write_data              = data;
      op.write_strobe            = strobe;
      op.expected_write_response = response;
      return op;
    endfunction

    static function axi_op read_access(bit [11:0] address, bit [31:0] expected = 0, bit [31:0] mask = 32'hFFFF_FFFF,
                                       bit check = 1'b1, bit [1:0] response = RESP_OKAY);
      axi_op op;
      op                        = new();
      op.do_read                = 1'b1;
      op.read_address           = address;
      op.expected_read_response = response;
      op.check_data             = check;
      op.expected_data          = expected;
      op.data_mask              = mask;
      return op;
    endfunction

    // Same-cycle write and read
    static function axi_op write_and_read(bit [11:0] address, bit [31:0] data);
      axi_op op;
      op               = write_access(address, data);
      op.do_read       = 1'b1;
      op.read_address  = address;
      op.check_data    = 1'b1;
      op.expected_data = data;
      op.data_mask     = 32'hFFFF_FFFF;
      return op;
    endfunction

    // Fault text, empty if none
    function string problem();
      if (abandoned)
        return may_abandon ? "" : $sformatf("%s was abandoned in a reset", describe());
      if (do_write && write_response != expected_write_response)
        return $sformatf("%s answered %s, expected %s", describe(), response_name(write_response),
                         response_name(expected_write_response));
      if (do_read && read_response != expected_read_response)
        return $sformatf("%s answered %s, expected %s", describe(), response_name(read_response),
                         response_name(expected_read_response));
      if (do_read && read_response != RESP_OKAY && read_data != 0)
        return $sformatf("%s answered %s with data 0x%08h, expected 0", describe(), response_name(read_response),
                         read_data);
      if (do_read && check_data && ((read_data ^ expected_data) & data_mask) != 0)
        return $sformatf("%s returned 0x%08h, expected 0x%08h (mask 0x%08h)", describe(), read_data, expected_data,
                         data_mask);
      return "";
    endfunction

    function string describe();
      if (do_write && do_read)
        return $sformatf("write 0x%08h (strobe %b) to 0x%03h with a read of 0x%03h", write_data, write_strobe, write_address,
                         read_address);
      if (do_write)
        return $sformatf("write 0x%08h (strobe %b) to 0x%03h", write_data, write_strobe, write_address);
      return $sformatf("read of 0x%03h", read_address);
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // AXI4-Lite master
  // ---------------------------------------------------------------------------

  // The master moves only right after an axi_clk edge, as axi_phase marks it,
  // and judges handshakes from the values seen just before that edge.
  class axi_master;
    axi_op     waiting[$];
    axi_op     posted[$];
    axi_op     active;

    // Driven AXI inputs
    bit        awvalid;
    bit [11:0] awaddr;
    bit        wvalid;
    bit [31:0] wdata;
    bit [3:0]  wstrb;
    bit        bready;
    bit        arvalid;
    bit [11:0] araddr;
    bit        rready;

    // Progress of the active access
    bit        address_sent;
    bit        data_sent;
    bit        response_taken;
    bit        read_sent;
    bit        read_taken;
    bit        started_now;

    // Values before the edge
    bit        awready_seen;
    bit        wready_seen;
    bit        bvalid_seen;
    bit [1:0]  bresp_seen;
    bit        arready_seen;
    bit        rvalid_seen;
    bit [31:0] rdata_seen;
    bit [1:0]  rresp_seen;

    // Back-pressure and watchdog
    int        backpressure;
    string     fault;
    int        stalled;
    int        stall_limit;

    // STATUS and DROPS reads
    bit [11:0] status_address;
    longint    status_cycle[$];
    bit [31:0] status_value[$];
    bit [11:0] drops_address;
    longint    drops_cycle[$];
    bit [31:0] drops_value[$];

    function new();
      bready      = 1'b1;
      rready      = 1'b1;
      fault       = "";
      stall_limit = 400;
    endfunction

    function void post(axi_op op);
      waiting.push_back(op);
      posted.push_back(op);
    endfunction

    function int unanswered();
      int count;
      count = 0;
      foreach (posted[n])
        if (!posted[n].done)
          count++;
      return count;
    endfunction

    // Checks every posted access once all are answered. STATUS and DROPS
    // reads are kept with the cycle whose value they return.
    function string check_posted();
      string reason;
      foreach (posted[n]) begin
        reason = posted[n].problem();
        if (reason != "")
          return reason;
        if (posted[n].do_read && !posted[n].abandoned && posted[n].read_response == RESP_OKAY) begin
          if (posted[n].read_address == status_address) begin
            status_cycle.push_back(posted[n].read_accept_cycle - 1);
            status_value.push_back(posted[n].read_data);
          end
          if (posted[n].read_address == drops_address) begin
            drops_cycle.push_back(posted[n].read_accept_cycle - 1);
            drops_value.push_back(posted[n].read_data);
          end
        end
      end
      posted.delete();
      return "";
    endfunction

    // Write whose response just rose
    function axi_op observe(longint cycle, bit awready, bit wready, bit bvalid, bit [1:0] bresp, bit arready, bit rvalid,
                            bit [31:0] rdata, bit [1:0] rresp);
      awready_seen = awready;
      wready_seen  = wready;
      bvalid_seen  = bvalid;
      bresp_seen   = bresp;
      arready_seen = arready;
      rvalid_seen  = rvalid;
      rdata_seen   = rdata;
      rresp_seen   = rresp;
      if (active != null && active.do_write && address_sent && data_sent && bvalid && active.response_cycle < 0) begin
        active.response_cycle = cycle;
        return active;
      end
      return null;
    endfunction

    function void finish_if_complete(longint cycle);
      if (active == null)
        return;
      if (active.do_write && !response_taken)
        return;
      if (active.do_read && !read_taken)
        return;
      active.done      = 1'b1;
      active.end_cycle = cycle;
      active           = null;
      stalled          = 0;
    endfunction

    function void step(longint cycle, bit axi_edge, bit reset_before, bit reset_now, random_source random);
      bit aw_handshake;
      bit w_handshake;
      bit b_handshake;
      bit ar_handshake;
      bit r_handshake;

      // Stall watchdog
      started_now = 1'b0;
      if (active != null || waiting.size() != 0) begin
        stalled++;
        if (stalled > stall_limit)
          fault = $sformatf("%s got no response within %0d cycles", active != null ? active.describe() : "an access",
                            stall_limit);
      end else
        stalled = 0;

      // Handshakes at the last edge
      if (axi_edge && !reset_before) begin
        aw_handshake = awvalid && awready_seen;
        w_handshake  = wvalid && wready_seen;
        b_handshake  = bready && bvalid_seen;
        ar_handshake = arvalid && arready_seen;
        r_handshake  = rready && rvalid_seen;

        // Null test on its own, because Verilator evaluated the whole chain and
        // stopped on the null handle instead of reporting the fault.
        if (b_handshake) begin
          if (active == null)
            fault = "s_axi_bvalid high with no write waiting for its response";
          else if (!active.do_write || !address_sent || !data_sent || response_taken)
            fault = "s_axi_bvalid high with no write waiting for its response";
          else begin
            response_taken        = 1'b1;
            active.write_response = bresp_seen;
          end
        end
        if (r_handshake) begin
          if (active == null)
            fault = "s_axi_rvalid high with no read waiting for its data";
          else if (!active.do_read || !read_sent || read_taken)
            fault = "s_axi_rvalid high with no read waiting for its data";
          else begin
            read_taken           = 1'b1;
            active.read_response = rresp_seen;
            active.read_data     = rdata_seen;
          end
        end
        if (aw_handshake)
          address_sent = 1'b1;
        if (w_handshake)
          data_sent = 1'b1;
        if (ar_handshake) begin
          read_sent                = 1'b1;
          active.read_accept_cycle = cycle;
        end
        finish_if_complete(cycle);
      end

      // Abandon in reset
      if (reset_now) begin
        stalled = 0;
        if (active != null) begin
          active.abandoned = 1'b1;
          active.done      = 1'b1;
          active.end_cycle = cycle;
          active           = null;
        end
        awvalid = 1'b0;
        wvalid  = 1'b0;
        arvalid = 1'b0;
        bready  = 1'b1;
        rready  = 1'b1;
        return;
      end
      if (!axi_edge)
        return;

      // Next inputs
      if (address_sent)
        awvalid = 1'b0;
      if (data_sent)
        wvalid = 1'b0;
      if (read_sent)
        arvalid = 1'b0;
      if (active == null && waiting.size() != 0) begin
        active             = waiting.pop_front();
        active.start_cycle = cycle;
        started_now        = 1'b1;
        address_sent       = 1'b0;
        data_sent          = 1'b0;
        response_taken     = 1'b0;
        read_sent          = 1'b0;
        read_taken         = 1'b0;
        if (active.do_write) begin
          awvalid = 1'b1;
          awaddr  = active.write_address;
          wvalid  = 1'b1;
          wdata   = active.write_data;
          wstrb   = active.write_strobe;
        end
        if (active.do_read) begin
          arvalid = 1'b1;
          araddr  = active.read_address;
        end
      end
      bready = backpressure == 0 || !random.chance(backpressure);
      rready = backpressure == 0 || !random.chance(backpressure);
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // LLR scoreboard
  // ---------------------------------------------------------------------------

  typedef struct packed {
    longint     cycle;
    bit [191:0] expected;
    bit [1:0]   state;
    bit [7:0]   set;
    bit [31:0]  index;
  } word_t;

  typedef struct packed {
    longint     cycle;
    bit [191:0] data;
  } output_t;

  // Words are judged in order, each once its LLRs are due. The accept rule
  // (tile toggle, PASSES) is modeled here, so the drop count is known.
  class llr_scoreboard;
    word_t   words[$];
    output_t outputs[$];
    int      latency;
    int      passes;
    bit      toggle;
    longint  last_accept[2];
    longint  accepted;
    longint  dropped;
    int      latency_min;
    int      latency_max;
    bit      measured;
    longint  window_start;
    longint  window_end;
    longint  window_accepted;
    longint  accepted_cycles[$];
    longint  dropped_cycles[$];
    longint  resolved_through;
    string   set_names[4];
    string   fault;

    function new();
      latency      = 22;
      passes       = 2;
      window_start = -1;
      window_end   = -1;
      set_names    = '{"random", "noisy", "edge", "fold"};
      fault        = "";
      reset_tiles();
    endfunction

    function void reset_tiles();
      toggle         = 1'b0;
      last_accept[0] = -1000;
      last_accept[1] = -1000;
    endfunction

    function void add_word(longint cycle, bit [191:0] expected, bit [1:0] state, int set, int index);
      word_t word;
      word.cycle     = cycle;
      word.expected  = expected;
      word.state     = state;
      word.set      = 8'(set);
      word.index    = 32'(index);
      words.push_back(word);
    endfunction

    function void add_output(longint cycle, bit [191:0] data);
      output_t item;
      item.cycle = cycle;
      item.data  = data;
      outputs.push_back(item);
    endfunction

    // Pipeline and toggle cleared
    function void compute_reset();
      foreach (words[n])
        words[n].state = WORD_RESET;
      reset_tiles();
    endfunction

    // CTRL.ENABLE from a cycle on
    function void set_state_from(longint from_cycle, bit [1:0] state);
      foreach (words[n])
        if (words[n].cycle >= from_cycle && words[n].state != WORD_RESET)
          words[n].state = state;
    endfunction

    // DROPS value in a cycle
    function longint drops_in(longint cycle, longint after_cycle);
      longint count;
      count = 0;
      for (int n = dropped_cycles.size() - 1; n >= 0 && dropped_cycles[n] > after_cycle; n--)
        if (dropped_cycles[n] <= cycle - 2)
          count += 4;
      return count > DROPS_LIMIT ? DROPS_LIMIT : count;
    endfunction

    // STATUS.DRAINED in a cycle
    function bit drained_in(longint cycle);
      for (int n = accepted_cycles.size() - 1; n >= 0; n--) begin
        if (accepted_cycles[n] < cycle - latency)
          return 1'b1;
        if (accepted_cycles[n] <= cycle - 2)
          return 1'b0;
      end
      return 1'b1;
    endfunction

    function bit drained();
      return words.size() == 0 && outputs.size() == 0;
    endfunction

    function string word_name(word_t word);
      return $sformatf("%s word %0d (sent in cycle %0d)", set_names[word.set], word.index, word.cycle);
    endfunction

    function string difference(bit [191:0] expected, bit [191:0] got);
      for (int symbol = 0; symbol < 4; symbol++)
        for (int bit_index = 0; bit_index < 8; bit_index++)
          if (expected[48 * symbol + 6 * bit_index +: 6] != got[48 * symbol + 6 * bit_index +: 6])
            return $sformatf("symbol %0d LLR %0d: expected %0d, got %0d", symbol, bit_index,
                             $signed(expected[48 * symbol + 6 * bit_index +: 6]), $signed(got[48 * symbol + 6 * bit_index +: 6]));
      return "no difference";
    endfunction

    function void resolve(longint now);
      word_t   word;
      output_t item;
      bit      free;
      bit      take;
      int      measured_latency;

      // Due words in order
      while (words.size() != 0 && words[0].cycle + latency <= now) begin
        word = words[0];
        free = (word.cycle - last_accept[toggle]) >= passes;
        take = word.state == WORD_ON && free;

        if (take && outputs.size() == 0) begin
          if (now < word.cycle + latency + GRACE_CYCLES)
            return;
          fault = $sformatf("%s was accepted but no llr_valid followed within %0d cycles", word_name(word),
                            latency + GRACE_CYCLES);
          return;
        end
        void'(words.pop_front());

        if (take) begin
          last_accept[toggle] = word.cycle;
          toggle              = !toggle;
          accepted++;
          accepted_cycles.push_back(word.cycle);
          if (word.cycle >= window_start && word.cycle < window_end)
            window_accepted++;
          item             = outputs.pop_front();
          measured_latency = int'(item.cycle - word.cycle);
          if (!measured || measured_latency < latency_min)
            latency_min = measured_latency;
          if (!measured || measured_latency > latency_max)
            latency_max = measured_latency;
          measured = 1'b1;
          if (measured_latency != latency) begin
            fault = $sformatf("%s: its llr_valid came %0d cycles after sym_valid, expected %0d", word_name(word),
                              measured_latency, latency);
            return;
          end
          if (item.data != word.expected) begin
            fault = $sformatf("%s: llr_data mismatch in cycle %0d, %s (expected %h, got %h)", word_name(word), item.cycle,
                              difference(word.expected, item.data), word.expected, item.data);
            return;
          end
        end else if (word.state != WORD_RESET) begin
          dropped++;
          dropped_cycles.push_back(word.cycle);
        end
      end
      resolved_through = words.size() != 0 ? words[0].cycle - 1 : now;

      // Output without a word
      if (outputs.size() != 0 && outputs[0].cycle + GRACE_CYCLES < now)
        fault = $sformatf("llr_valid in cycle %0d with no accepted symbol word %0d cycles before", outputs[0].cycle, latency);
    endfunction
  endclass

endpackage
