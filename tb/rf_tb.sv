// ============================================================================
// rf_tb.sv   self-checking testbench of rf_top
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Clocks and outputs of the design
// ============================================================================

interface rf_tb_pins;
  bit           clk = 1'b0;
  bit           apb_pclk = 1'b0;
  logic [26:0]  scan_out;
  logic         req_stall;
  logic [63:0]  pred_value;
  logic [5:0]   opr_valid;
  logic [491:0] opr_data;
  logic [5:0]   opr_parity_error;
  logic [2:0]   opr_dst_valid;
  logic [23:0]  opr_dst;
  logic [5:0]   opr_pdst_valid;
  logic [35:0]  opr_pdst;
  logic [1:0]   br_lc;
  logic [2:0]   br_ec;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
endinterface

// ============================================================================
// Stimulus, checks and tests
// ============================================================================

package rf_bench_pkg;

  import rf_model_pkg::*;

  // Every procedure of the bench is a method of this class, so the
  // simulator builds each one as a function of its own.
  class rf_bench;

    // Driven pins are members that the bench top copies to the design.
    // Writes through the virtual interface would reach combinational logic
    // of the design, which this simulator release does not schedule
    // correctly for interface members.
    virtual rf_tb_pins pins;
    real         period_ns = 1.176;
    bit          rst_n = 1'b0;
    bit          apb_presetn = 1'b0;
    core_in_t    core_in = '0;
    bit          apb_psel = 1'b0;
    bit          apb_penable = 1'b0;
    bit          apb_pwrite = 1'b0;
    bit [11:0]   apb_paddr = '0;
    bit [31:0]   apb_pwdata = '0;

    function new(virtual rf_tb_pins bench_pins);
      pins = bench_pins;
      void'($value$plusargs("period_ns=%f", period_ns));
    endfunction

    // ========================================================================
    // Run state
    // ========================================================================

    localparam int RES_NONE   = 0;
    localparam int RES_SPREAD = 1;
    localparam int RES_BURST  = 2;
    localparam int RES_RANDOM = 3;

    bit [11:0]   register_list [$] = '{RF_ID, RF_STATUS, RF_PARITY_LOG, RF_OVERFLOW, RF_INJECT, RF_DEBUG_CTRL,
                                       RF_DEBUG_RDATA, RF_DEBUG_RSTATUS, RF_DEBUG_WDATA0, RF_DEBUG_WDATA1,
                                       RF_DEBUG_WDATA2};
    string       test_name = "workload";
    int          seed = 1;
    int          errors = 0;
    bit          finished = 1'b0;

    rf_model     model;
    rf_registers regs;
    rf_random    rng;

    // core side
    int          cycle = 0;
    bit          stall_prev = 1'b1;
    bit          held_prev = 1'b1;
    bit          in_reset = 1'b1;
    int          reset_cycle = 0;
    int          release_cycle = -1000;
    bit          clear_seen = 1'b0;
    bit          clear_exact = 1'b0;
    int          stall_run = 0;
    int          advance_count = 0;
    int          rise_count = 0;
    core_in_t    script [$];
    int          script_applied = 0;

    // forced cycles, presented in held cycles too
    core_in_t    forced [$];
    bit [2:0]    forced_lost [$];
    bit [2:0]    lost_now = '0;
    int          clear_extra = 0;

    // traffic profile
    int          read_pct = 0;
    int          read_hot_pct = 0;
    int          read_wide_pct = 0;
    int          result_mode = RES_NONE;
    int          result_pct = 0;
    int          burst_bank = 0;
    int          burst_pool [$];
    int          pwrite_pct = 0;
    int          dst_pct = 0;
    int          cmd_pct = 0;
    bit [15:0]   cmd_set = '0;
    bit          collide_pr63 = 1'b0;
    int          hot [$];
    bit [68:0]   cmd_queue [$];
    bit          no_results = 1'b0;
    bit          expect_no_stall = 1'b0;

    // stall-held pipeline run
    bit          hold_mode = 1'b0;
    bit          hold_breach = 1'b0;
    bit          flood = 1'b0;
    int          hold_targets [$];
    int          post_run = 0;
    int          rise_reads = 0;

    // debug access in flight
    bit          dbg_pending = 1'b0;
    bit          dbg_assigned = 1'b0;
    int          dbg_op = 0;
    int          dbg_part = 0;
    int          dbg_word = 0;
    int          dbg_index = 0;
    bit [81:0]   dbg_value = '0;
    realtime     dbg_t0 = 0.0;
    int          dbg_rise = -1;
    int          dbg_fall = -1;
    bit [31:0]   dbg_word_expect = '0;
    bit          dbg_bad_expect = 1'b0;
    int          stall_grace = 0;
    int          reserved_index = -1;
    bit          reserve_active = 1'b0;
    int          reserve_until = 0;
    int          withheld_index = -1;
    int          withheld_until = 0;
    bit          reset_on_rise = 1'b0;
    realtime     release_time = 0.0;
    int          first_advance = 0;
    int          first_with_traffic = 0;
    bit          random_done = 1'b0;

    // APB side
    bit          apb_abort = 1'b0;
    bit          apb_busy = 1'b0;
    realtime     apb_last_end = -1.0;
    int          apb_reset_edges = 0;

    // figures
    bit          measure = 1'b0;
    int          measure_cycles = 0;
    longint      measure_reads = 0;
    longint      measure_writes = 0;
    realtime     measure_start = 0.0;
    realtime     measure_end = 0.0;
    longint      checked_operands = 0;

    // ========================================================================
    // Reporting
    // ========================================================================

    function void fail(string message);
      errors++;
      if (errors <= 40)
        $display("BENCH ERROR t=%0t cycle=%0d: %s", $realtime, cycle, message);
    endfunction

    function void finish_run();
      if (finished)
        return;
      finished = 1'b1;
      $display("FIGURE cycles %0d", cycle);
      $display("test %s seed %0d: %0d cycles, %0d advance, %0d operands checked, %0d stall runs, %0d errors",
               test_name, seed, cycle, advance_count, checked_operands, rise_count, errors);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endfunction

    // ========================================================================
    // Stimulus building
    // ========================================================================

    function core_in_t with_read(core_in_t s, int port, int spec);
      s.req_valid[port]      = 1'b1;
      s.req_file[port]       = spec[7];
      s.req_reg[7*port +: 7] = spec[6:0];
      return s;
    endfunction

    function core_in_t with_read_all(core_in_t s, int spec);
      for (int port = 0; port < 6; port++)
        s = with_read(s, port, spec);
      return s;
    endfunction

    function core_in_t with_result(core_in_t s, int bus, int index, bit [81:0] value);
      s.res_valid[bus]          = 1'b1;
      s.res_index[8*bus +: 8]   = index[7:0];
      s.res_data[82*bus +: 82]  = value;
      return s;
    endfunction

    function core_in_t with_command(core_in_t s, int code, bit qp, bit [63:0] data);
      s.br_valid = 1'b1;
      s.br_cmd   = code[3:0];
      s.br_qp    = qp;
      s.br_data  = data;
      return s;
    endfunction

    function core_in_t with_pwrite(core_in_t s, int j, int index, bit value);
      s.res_pvalid[j]          = 1'b1;
      s.res_pindex[6*j +: 6]   = index[5:0];
      s.res_pvalue[j]          = value;
      return s;
    endfunction

    function core_in_t with_dst(core_in_t s, int slot, int spec);
      s.req_dst_valid[slot]        = 1'b1;
      s.req_dst_file[slot]         = spec[7];
      s.req_dst_reg[7*slot +: 7]   = spec[6:0];
      return s;
    endfunction

    function core_in_t with_pdst(core_in_t s, int j, int p);
      s.req_pdst_valid[j]    = 1'b1;
      s.req_pdst[6*j +: 6]   = p[5:0];
      return s;
    endfunction

    function bit [63:0] frame_data(int bof, int sof, int sol, int sor);
      bit [63:0] data;
      data        = '0;
      data[6:0]   = bof[6:0];
      data[14:8]  = sof[6:0];
      data[22:16] = sol[6:0];
      data[27:24] = 4'(sor / 8);
      return data;
    endfunction

    function bit reserved(int index);
      return reserved_index >= 0 && index == reserved_index && (reserve_active || cycle <= reserve_until);
    endfunction

    function int spec_physical(int spec);
      return model.physical(spec[7], spec[6:0]);
    endfunction

    function int pick_read();
      if (hot.size() > 0 && rng.chance(read_hot_pct))
        return hot[rng.range(0, hot.size() - 1)];
      if (rng.chance(read_wide_pct))
        return rng.range(0, 255);
      if (rng.chance(50))
        return 128 + rng.range(0, 127);
      return rng.range(0, 31 + model.sof);
    endfunction

    // physical index in one bank (or any bank for -1), not constant or reserved
    function int pick_index(int bank);
      int index;
      for (int attempt = 0; attempt < 24; attempt++) begin
        if (hot.size() > 0 && attempt < 12 && rng.chance(read_hot_pct))
          index = spec_physical(hot[rng.range(0, hot.size() - 1)]);
        else begin
          index = rng.range(0, 255);
          if (bank >= 0)
            index = (index & ~3) | bank;
        end
        if (index < 0 || (bank >= 0 && (index & 3) != bank))
          continue;
        if (!is_constant(index) && !reserved(index))
          return index;
      end
      return (bank >= 0) ? 4 * rng.range(1, 31) + bank : rng.range(2, 127);
    endfunction

    function bit [63:0] random_command_data(int code);
      int sof;
      case (code)
        CMD_FRAME: begin
          sof = rng.chance(30) ? 96 : rng.range(0, 96);
          return frame_data(rng.range(0, 95), sof, rng.range(0, sof), 8 * rng.range(0, sof / 8));
        end
        CMD_LC_WRITE:
          return rng.chance(85) ? 64'(rng.range(0, 6))
                                : (rng.chance(50) ? 64'hFFFF_FFFF_FFFF_FFFF : rng.next());
        CMD_EC_WRITE:
          return rng.chance(85) ? 64'(rng.range(0, 9)) : rng.next();
        default:
          return rng.next();
      endcase
    endfunction

    function core_in_t add_command(core_in_t s, int code, bit qp, bit [63:0] data);
      s = with_command(s, code, qp, data);
      if (collide_pr63 && code >= CMD_CTOP && code <= CMD_WEXIT && rng.chance(50))
        s = with_pwrite(s, rng.range(0, 5), model.physical_pred(63), rng.range(0, 1));
      return s;
    endfunction

    // Background traffic of an advance cycle. The generators return their
    // cycle through an output argument, because this simulator folds an
    // if-else of two wide function results into one expression that
    // evaluates both calls.
    function void background(output core_in_t s);
      int       banks [4];
      int       swap;
      int       index;
      int       used [3];
      int       code;
      bit [68:0] entry;
      s = '0;

      for (int i = 0; i < 6; i++)
        if (rng.chance(read_pct))
          s = with_read(s, i, pick_read());

      case (result_mode)
        RES_SPREAD: begin
          for (int b = 0; b < 4; b++)
            banks[b] = b;
          for (int b = 3; b > 0; b--) begin
            swap           = rng.range(0, b);
            index          = banks[b];
            banks[b]       = banks[swap];
            banks[swap]    = index;
          end
          for (int b = 0; b < 3; b++)
            if (rng.chance(result_pct))
              s = with_result(s, b, pick_index(banks[b]), rng.value());
        end
        RES_BURST: begin
          for (int b = 0; b < 3; b++) begin
            used[b] = -1;
            for (int attempt = 0; attempt < 16; attempt++) begin
              if (burst_pool.size() > 0)
                index = burst_pool[rng.range(0, burst_pool.size() - 1)];
              else
                index = pick_index(burst_bank);
              if (reserved(index) || is_constant(index))
                continue;
              if ((b > 0 && index == used[0]) || (b > 1 && index == used[1]))
                continue;
              used[b] = index;
              break;
            end
            if (used[b] >= 0 && rng.chance(result_pct))
              s = with_result(s, b, used[b], rng.value());
          end
        end
        RES_RANDOM: begin
          for (int b = 0; b < 3; b++) begin
            if (!rng.chance(result_pct))
              continue;
            if (b > 0 && s.res_valid[b-1] && rng.chance(15))
              index = s.res_index[8*(b-1) +: 8];
            else if (rng.chance(4))
              index = rng.chance(50) ? 0 : 128 + rng.range(0, 1);
            else
              index = pick_index(-1);
            if (!reserved(index))
              s = with_result(s, b, index, rng.value());
          end
        end
        default: ;
      endcase

      for (int j = 0; j < 6; j++)
        if (rng.chance(pwrite_pct))
          s = with_pwrite(s, j, rng.range(0, 63), rng.range(0, 1));

      for (int slot = 0; slot < 3; slot++)
        if (rng.chance(dst_pct))
          s = with_dst(s, slot, rng.chance(50) ? 128 + rng.range(0, 127)
                                              : rng.range(0, (model.sof + 35 > 127) ? 127 : model.sof + 35));
      for (int j = 0; j < 6; j++)
        if (rng.chance(dst_pct))
          s = with_pdst(s, j, rng.range(0, 63));

      if (cmd_queue.size() > 0) begin
        entry = cmd_queue.pop_front();
        s = add_command(s, entry[68:65], entry[64], entry[63:0]);
      end else if (cmd_set != 0 && rng.chance(cmd_pct)) begin
        do
          code = rng.range(0, 15);
        while (!cmd_set[code]);
        s = add_command(s, code, rng.range(0, 1), random_command_data(code));
      end
    endfunction

    // In held cycles of the hold run results are still taken, while
    // requests, slot destinations and commands are ignored.
    function void breach(output core_in_t s);
      int       bank;
      s = '0;
      if (flood) begin
        for (int b = 0; b < 3; b++)
          s = with_result(s, b, burst_pool[(b + 3 * rng.range(0, 1)) % burst_pool.size()], rng.value());
        return;
      end
      bank = 0;
      for (int b = 0; b < 3; b++) begin
        if (bank == burst_bank)
          bank++;
        if (rng.chance(70))
          s = with_result(s, b, pick_index(bank), rng.value());
        bank++;
      end
      for (int j = 0; j < 6; j++)
        if (rng.chance(40))
          s = with_pwrite(s, j, rng.range(0, 63), rng.range(0, 1));
      for (int i = 0; i < 6; i++)
        if (rng.chance(60))
          s = with_read(s, i, rng.range(0, 255));
      for (int slot = 0; slot < 3; slot++)
        if (rng.chance(60))
          s = with_dst(s, slot, rng.range(0, 255));
      if (rng.chance(50))
        s = with_command(s, rng.range(1, 10), rng.range(0, 1), rng.next());
    endfunction

    function void hold_cycle(bit stall_now, output core_in_t s);
      int       start;
      int       target;
      bit [3:0] bank_used;
      s = '0;
      for (int i = 0; i < 6; i++)
        s = with_read(s, i, hold_targets[i % hold_targets.size()]);
      if (stall_now)
        rise_reads++;
      if (post_run > 0) begin
        post_run--;
        bank_used = '0;
        start     = rng.range(0, hold_targets.size() - 1);
        for (int n = 0; n < hold_targets.size(); n++) begin
          target = hold_targets[(start + n) % hold_targets.size()];
          if (s.res_valid == 3'b111 || bank_used[target & 3])
            continue;
          bank_used[target & 3] = 1'b1;
          for (int b = 0; b < 3; b++)
            if (!s.res_valid[b]) begin
              s = with_result(s, b, target, rng.value());
              break;
            end
        end
      end else if (result_mode == RES_BURST)
        for (int b = 0; b < 3; b++)
          s = with_result(s, b, burst_pool[(b + 3 * rng.range(0, 1)) % burst_pool.size()], rng.value());
      if (rng.chance(20))
        s = with_command(s, rng.chance(50) ? CMD_CLOOP : CMD_LC_WRITE, 1'b0, 64'(rng.range(0, 5)));
    endfunction

    function core_in_t next_stimulus(bit held, bit stall_now);
      core_in_t s;
      s        = '0;
      lost_now = '0;
      if (forced.size() > 0) begin
        s        = forced.pop_front();
        lost_now = forced_lost.pop_front();
        return s;
      end
      if (held) begin
        if (hold_mode && hold_breach)
          breach(s);
        return s;
      end
      if (hold_mode && held_prev)
        post_run = 2;
      if (script.size() > 0) begin
        s = script[0];
        script.delete(0);
        script_applied++;
      end else if (hold_mode)
        hold_cycle(stall_now, s);
      else
        background(s);

      for (int i = 0; i < 6; i++)
        if (s.req_valid[i] && reserved(spec_physical({s.req_file[i], s.req_reg[7*i +: 7]}))) begin
          s.req_file[i]       = 1'b0;
          s.req_reg[7*i +: 7] = '0;
        end
      for (int b = 0; b < 3; b++)
        if (s.res_valid[b] && (reserved(s.res_index[8*b +: 8])
                               || (s.res_index[8*b +: 8] == withheld_index && cycle <= withheld_until)))
          s.res_valid[b] = 1'b0;
      if (no_results)
        s.res_valid = '0;
      return s;
    endfunction

    // ========================================================================
    // Core cycle, checked then driven
    // ========================================================================

    function void assign_debug(int at_cycle);
      bit [81:0] value;
      bit        bad;
      dbg_assigned = 1'b1;
      if (dbg_op == OP_WRITE && !is_constant(dbg_index))
        model.debug_write(dbg_index, dbg_value, regs.inject[5:0], at_cycle);
      if (dbg_op == OP_READ) begin
        model.row_value(dbg_index, dbg_part, value, bad);
        dbg_word_expect = (dbg_word == 0) ? value[31:0]
                        : (dbg_word == 1) ? value[63:32]
                        : {14'd0, value[81:64]};
        dbg_bad_expect  = bad;
      end
    endfunction

    function void compare_core();
      opr_out_t e;
      int       index;
      e = model.opr;
      if (pins.opr_valid !== e.opr_valid)
        fail($sformatf("opr_valid %b, expected %b (requests of cycle %0d)",
                       pins.opr_valid, e.opr_valid, model.opr_cycle));
      for (int i = 0; i < 6; i++) begin
        if (!e.opr_valid[i])
          continue;
        checked_operands++;
        index = model.opr_index[8*i +: 8];
        if (pins.opr_data[82*i +: 82] !== e.opr_data[82*i +: 82])
          fail($sformatf("port %0d index %02h (request cycle %0d): opr_data %h, expected %h",
                         i, index, model.opr_cycle, pins.opr_data[82*i +: 82], e.opr_data[82*i +: 82]));
        if (pins.opr_parity_error[i] !== e.opr_parity_error[i])
          fail($sformatf("port %0d index %02h (request cycle %0d): opr_parity_error %b, expected %b",
                         i, index, model.opr_cycle, pins.opr_parity_error[i], e.opr_parity_error[i]));
        if (e.opr_parity_error[i])
          regs.parity_error(i, index);
      end
      if (pins.opr_dst_valid !== e.opr_dst_valid)
        fail($sformatf("opr_dst_valid %b, expected %b (cycle %0d)",
                       pins.opr_dst_valid, e.opr_dst_valid, model.opr_cycle));
      for (int s = 0; s < 3; s++)
        if (e.opr_dst_valid[s] && pins.opr_dst[8*s +: 8] !== e.opr_dst[8*s +: 8])
          fail($sformatf("slot %0d: opr_dst %02h, expected %02h (cycle %0d)",
                         s, pins.opr_dst[8*s +: 8], e.opr_dst[8*s +: 8], model.opr_cycle));
      if (pins.opr_pdst_valid !== e.opr_pdst_valid)
        fail($sformatf("opr_pdst_valid %b, expected %b (cycle %0d)",
                       pins.opr_pdst_valid, e.opr_pdst_valid, model.opr_cycle));
      for (int j = 0; j < 6; j++)
        if (e.opr_pdst_valid[j] && pins.opr_pdst[6*j +: 6] !== e.opr_pdst[6*j +: 6])
          fail($sformatf("predicate destination %0d: opr_pdst %0d, expected %0d (cycle %0d)",
                         j, pins.opr_pdst[6*j +: 6], e.opr_pdst[6*j +: 6], model.opr_cycle));
      if (pins.pred_value !== model.pred_last)
        fail($sformatf("pred_value %h, expected %h", pins.pred_value, model.pred_last));
      if (pins.br_lc !== model.lc_last || pins.br_ec !== model.ec_last)
        fail($sformatf("br_lc %0d br_ec %0d, expected %0d %0d",
                       pins.br_lc, pins.br_ec, model.lc_last, model.ec_last));
    endfunction

    function void check_core(bit stall_now);
      int from;
      if (!rst_n || in_reset) begin
        from = (reset_cycle == 0) ? 6 : 2;
        if (!rst_n && in_reset && cycle >= reset_cycle + from) begin
          if (!stall_now)
            fail("req_stall low while rst_n is asserted");
          if (pins.opr_valid !== 6'd0)
            fail($sformatf("opr_valid %b while rst_n is asserted", pins.opr_valid));
          if (cycle >= reset_cycle + from + 1 && (pins.br_lc !== 2'd0 || pins.br_ec !== 3'd0))
            fail($sformatf("br_lc %0d br_ec %0d while rst_n is asserted", pins.br_lc, pins.br_ec));
        end
        return;
      end

      // Rows are written at the edges that end cycles 2 to 65 after the one
      // in which rst_n rose, in every bank at once, so req_stall falls in
      // cycle 66 when nothing else holds it.
      if (clear_exact && cycle == release_cycle + 65 && !stall_now)
        fail("req_stall low in the last cycle of the row clear");
      if (clear_exact && cycle == release_cycle + 66 && stall_now)
        fail("req_stall high in the first cycle after the row clear");

      // two synchronizer edges and 64 rows
      if (cycle < release_cycle + 65) begin
        if (!stall_now)
          fail($sformatf("req_stall low %0d cycles after rst_n rose, during the row clear",
                         cycle - release_cycle));
      end else if (!clear_seen) begin
        if (!stall_now)
          clear_seen = 1'b1;
        else if (cycle == release_cycle + 68 + clear_extra && !dbg_pending)
          fail($sformatf("req_stall still high %0d cycles after rst_n rose", 68 + clear_extra));
      end else begin
        if (stall_now) begin
          stall_run++;
          if (stall_run == 500)
            fail("req_stall high for 500 cycles");
          if (expect_no_stall && !dbg_pending && cycle > stall_grace)
            fail("req_stall high with results spread over the banks and no debug access");
        end else
          stall_run = 0;
      end

      if (cycle >= release_cycle + 5)
        compare_core();
      else if (pins.opr_valid !== 6'd0)
        fail($sformatf("opr_valid %b right after the core reset", pins.opr_valid));
    endfunction

    function void core_cycle();
      core_in_t s;
      core_in_t taken;
      bit       held;
      bit       stall_now;

      cycle++;
      stall_now = pins.req_stall;
      check_core(stall_now);

      s    = '0;
      held = stall_prev;
      if (!rst_n) begin
        if (!in_reset) begin
          in_reset    = 1'b1;
          reset_cycle = cycle;
        end
        model.reset();
        regs.core_reset();
        post_run = 0;
      end else begin
        if (in_reset) begin
          in_reset      = 1'b0;
          release_cycle = cycle;
          release_time  = $realtime;
          clear_seen    = 1'b0;
          stall_run     = 0;
          first_advance = 1;
        end
        s = next_stimulus(held, stall_now);
        taken           = s;
        taken.res_valid = s.res_valid & ~lost_now;
        model.step(taken, held, cycle);
        if (!held) begin
          advance_count++;
          if (first_advance == 1) begin
            first_advance = 0;
            if (s.req_valid != 0 && s.res_valid != 0)
              first_with_traffic++;
          end
        end
        if (measure) begin
          measure_cycles++;
          measure_writes += $countones(s.res_valid);
          if (!held)
            measure_reads += $countones(s.req_valid);
        end
        if (stall_now && !stall_prev) begin
          rise_count++;
          if (dbg_pending && !dbg_assigned && $realtime > dbg_t0) begin
            assign_debug(cycle);
            dbg_rise = cycle;
          end
          if (reset_on_rise) begin
            reset_on_rise = 1'b0;
            rst_n         = 1'b0;
          end
        end
        if (!stall_now && stall_prev && dbg_assigned && dbg_rise > release_cycle && dbg_fall < 0)
          dbg_fall = cycle;
      end
      core_in    = s;
      held_prev  = held;
      stall_prev = stall_now;
    endfunction

    // apb_pready stays low in an APB reset
    function void apb_monitor();
      if (!apb_presetn) begin
        apb_reset_edges++;
        if (apb_reset_edges >= 3 && pins.apb_pready)
          fail("apb_pready high while apb_presetn is asserted");
      end else
        apb_reset_edges = 0;
    endfunction

    // ========================================================================
    // Sequencing helpers, core side
    // ========================================================================

    task wait_cycles(int n);
      repeat (n) @(posedge pins.clk);
    endtask

    task wait_advance(int n);
      int target;
      target = advance_count + n;
      while (advance_count < target)
        @(posedge pins.clk);
    endtask

    task wait_script();
      while (script.size() > 0 || cmd_queue.size() > 0)
        @(posedge pins.clk);
      @(posedge pins.clk);
    endtask

    task run_script(core_in_t seq [$]);
      int applied;
      applied = script_applied;
      foreach (seq[n])
        script.push_back(seq[n]);
      wait_script();
      if (script_applied != applied + seq.size())
        fail($sformatf("%0d of %0d scripted cycles applied", script_applied - applied, seq.size()));
    endtask

    // A cycle presented as it stands, also when held. Results marked lost
    // are driven but left out of the model.
    function void force_cycle(core_in_t s, bit [2:0] lost = 3'b000);
      forced.push_back(s);
      forced_lost.push_back(lost);
    endfunction

    task wait_forced();
      while (forced.size() > 0)
        @(posedge pins.clk);
      @(posedge pins.clk);
    endtask

    // Index of row n of a bank, files alternating, constant registers and
    // bank row 0 left out
    function int bank_row(int bank, int n);
      return 128 * (n % 2) + 4 * (1 + n / 2) + bank;
    endfunction

    // queue entry {code, qp, data}
    function void queue_command(int code, bit qp, bit [63:0] data);
      cmd_queue.push_back({code[3:0], qp, data});
    endfunction

    function void traffic_off();
      read_pct      = 0;
      read_hot_pct  = 0;
      read_wide_pct = 0;
      result_mode   = RES_NONE;
      result_pct    = 0;
      pwrite_pct    = 0;
      dst_pct       = 0;
      cmd_pct       = 0;
      cmd_set       = '0;
      collide_pr63  = 1'b0;
      hold_mode     = 1'b0;
      hold_breach   = 1'b0;
      flood         = 1'b0;
      hot.delete();
      burst_pool.delete();
    endfunction

    function void traffic_spread(int reads, int results);
      read_pct      = reads;
      read_hot_pct  = 50;
      read_wide_pct = 5;
      result_mode   = RES_SPREAD;
      result_pct    = results;
      pwrite_pct    = 15;
      dst_pct       = 50;
    endfunction

    task settle(int n);
      traffic_off();
      wait_script();
      wait_cycles(n);
    endtask

    task set_frame(int bof, int sof, int sol, int sor);
      queue_command(CMD_FRAME, 1'b0, frame_data(bof, sof, sol, sor));
      wait_script();
    endtask

    // Every physical register gets a value of its own, three banks a cycle
    task prefill();
      core_in_t seq [$];
      core_in_t s;
      for (int n = 0; n < 86; n++) begin
        s = '0;
        for (int b = 0; b < 3; b++)
          if (3 * n + b < 256 && !is_constant(3 * n + b))
            s = with_result(s, b, 3 * n + b, rng.value());
        seq.push_back(s);
      end
      run_script(seq);
      for (int index = 0; index < 256; index++)
        if (!is_constant(index) && model.history[index].size() == 0)
          fail($sformatf("prefill left register %02h unwritten", index));
    endtask

    // Every port reads every GR and FR through an identity frame
    task read_everything();
      core_in_t seq [$];
      core_in_t s;
      set_frame(0, 96, 0, 0);
      for (int n = 0; n < 256; n++) begin
        s = '0;
        for (int i = 0; i < 6; i++)
          s = with_read(s, i, (n + 43 * i) % 256);
        seq.push_back(s);
      end
      run_script(seq);
    endtask

    task core_reset(int hold_cycles);
      @(posedge pins.clk);
      #(period_ns * 0.17);
      rst_n = 1'b0;
      wait_cycles(hold_cycles);
      #(period_ns * 0.23);
      rst_n = 1'b1;
    endtask

    task wait_clear();
      while (in_reset || !clear_seen)
        @(posedge pins.clk);
    endtask

    // ========================================================================
    // Sequencing helpers, APB side
    // ========================================================================

    task apb_transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                      input bit aligned, output bit [31:0] rdata, output bit err,
                      output int waits, output bit aborted);
      // a transfer called as the last one ends follows it back to back
      if (!aligned && $realtime != apb_last_end) begin
        @(posedge pins.apb_pclk);
        #1;
      end
      if (apb_busy)
        fail($sformatf("bench: APB transfer to %03h started during another", addr));
      apb_busy    = 1'b1;
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = write;
      apb_paddr   = addr;
      apb_pwdata  = wdata;
      @(posedge pins.apb_pclk);
      #1;
      apb_penable = 1'b1;
      waits   = 0;
      aborted = 1'b0;
      rdata   = '0;
      err     = 1'b0;
      forever begin
        @(negedge pins.apb_pclk);
        if (apb_abort) begin
          aborted = 1'b1;
          break;
        end
        if (pins.apb_pready) begin
          rdata = pins.apb_prdata;
          err   = pins.apb_pslverr;
          break;
        end
        waits++;
        if (waits == 400) begin
          fail($sformatf("APB %s of %03h not complete after 400 cycles", write ? "write" : "read", addr));
          aborted = 1'b1;
          break;
        end
      end
      if (!aborted) begin
        @(posedge pins.apb_pclk);
        #1;
      end
      apb_psel     = 1'b0;
      apb_penable  = 1'b0;
      apb_busy     = 1'b0;
      apb_last_end = aborted ? -1.0 : $realtime;
    endtask

    task apb_read(bit [11:0] addr, output bit [31:0] rdata);
      bit err;
      int waits;
      bit aborted;
      apb_transfer(1'b0, addr, '0, 1'b0, rdata, err, waits, aborted);
      if (err || waits != 0)
        fail($sformatf("APB read of %03h: pslverr %b after %0d wait states", addr, err, waits));
    endtask

    task apb_check(bit [11:0] addr, bit [31:0] expect_data, bit [31:0] mask);
      bit [31:0] rdata;
      apb_read(addr, rdata);
      if ((rdata & mask) !== (expect_data & mask))
        fail($sformatf("APB read of %03h: %h, expected %h (mask %h)", addr, rdata, expect_data, mask));
    endtask

    task apb_write(bit [11:0] addr, bit [31:0] wdata);
      bit [31:0] rdata;
      bit err;
      int waits;
      bit aborted;
      apb_transfer(1'b1, addr, wdata, 1'b0, rdata, err, waits, aborted);
      if (err || waits != 0)
        fail($sformatf("APB write of %03h: pslverr %b after %0d wait states", addr, err, waits));
      regs.write(addr, wdata);
    endtask

    task apb_idle(int n);
      repeat (n) @(posedge pins.apb_pclk);
      #1;
    endtask

    task check_register(bit [11:0] addr);
      bit [31:0] data;
      bit [31:0] mask;
      if (regs.read(addr, data, mask))
        apb_check(addr, data, mask);
    endtask

    task check_log();
      check_register(RF_PARITY_LOG);
      check_register(RF_STATUS);
    endtask

    function bit [31:0] ctrl_word(int op, int part, int word, int index);
      return (op << 16) | (word << 12) | (part << 8) | index;
    endfunction

    // One debug operation. Precise accesses are made among traffic that has
    // no other cause of stall, so the run of held cycles that holds the
    // access is the first one after the APB write starts. Other accesses
    // keep their register out of the traffic around the access instead.
    task debug_op(int op, int part, int word, int index, bit [81:0] value, bit precise,
                  bit expect_error, output int waits, input bit aligned = 1'b0);
      bit [31:0] rdata;
      bit        err;
      bit        aborted;
      if (op == OP_WRITE) begin
        if (regs.wdata[0] != value[31:0])
          apb_write(RF_DEBUG_WDATA0, value[31:0]);
        if (regs.wdata[1] != value[63:32])
          apb_write(RF_DEBUG_WDATA1, value[63:32]);
        if (regs.wdata[2] != {14'd0, value[81:64]})
          apb_write(RF_DEBUG_WDATA2, {14'd0, value[81:64]});
      end
      if (!precise && op != OP_CLEAR) begin
        reserved_index = index;
        reserve_active = 1'b1;
        if (clear_seen && !in_reset)
          apb_idle(6);
      end
      if (precise)
        while (stall_prev || !rst_n)
          apb_idle(1);
      dbg_op       = op;
      dbg_part     = part;
      dbg_word     = word;
      dbg_index    = index;
      dbg_value    = value;
      dbg_assigned = 1'b0;
      dbg_t0       = $realtime;
      dbg_pending  = 1'b1;
      apb_transfer(1'b1, RF_DEBUG_CTRL, ctrl_word(op, part, word, index), aligned, rdata, err, waits, aborted);
      if (err)
        regs.refused();
      if (!aborted) begin
        if (err != expect_error)
          fail($sformatf("debug operation %0d on %02h: pslverr %b, expected %b", op, index, err, expect_error));
        if (!err) begin
          if (!dbg_assigned) begin
            if (precise)
              fail($sformatf("debug operation %0d on %02h completed without raising req_stall", op, index));
            assign_debug(cycle);
          end
          regs.operation(ctrl_word(op, part, word, index), dbg_word_expect, dbg_bad_expect);
        end
      end
      dbg_pending    = 1'b0;
      stall_grace    = cycle + 40;
      reserve_active = 1'b0;
      reserve_until  = cycle + 8;
    endtask

    // Until the core has taken the debug access now in flight
    task wait_debug_taken();
      while (!dbg_pending)
        @(posedge pins.clk);
      while (dbg_pending && !dbg_assigned)
        @(posedge pins.clk);
    endtask

    task debug_read(int part, int word, int index, bit precise);
      int waits;
      debug_op(OP_READ, part, word, index, '0, precise, 1'b0, waits);
      check_register(RF_DEBUG_RDATA);
      check_register(RF_DEBUG_RSTATUS);
    endtask

    task debug_write(int index, bit [81:0] value, bit precise);
      int waits;
      debug_op(OP_WRITE, rng.range(0, 5), 0, index, value, precise, 1'b0, waits);
    endtask

    task debug_clear();
      int waits;
      debug_op(OP_CLEAR, 0, 0, 0, '0, 1'b0, 1'b0, waits);
      check_log();
      check_register(RF_OVERFLOW);
    endtask

    // Every APB register
    task check_apb_registers();
      foreach (register_list[n])
        check_register(register_list[n]);
    endtask

    // ========================================================================
    // Ordering rules of the interface, run in every test
    // ========================================================================

    task ordering_rules();
      core_in_t seq [$];
      int       pr63;
      set_frame(0, 96, 0, 0);
      for (int n = 0; n < 80; n++)
        seq.push_back('0);

      // read against a result at every distance from -7 to +7
      for (int n = 3; n <= 17; n++)
        seq[n] = with_read(seq[n], n % 6, 41);
      seq[10] = with_result(seq[10], 1, 41, rng.value());

      // one index on two and three buses
      seq[20] = with_result(seq[20], 0, 45, rng.value());
      seq[20] = with_result(seq[20], 1, 45, rng.value());
      seq[20] = with_result(seq[20], 2, 130, rng.value());
      seq[21] = with_result(seq[21], 0, 46, rng.value());
      seq[21] = with_result(seq[21], 1, 46, rng.value());
      seq[21] = with_result(seq[21], 2, 46, rng.value());
      seq[22] = with_result(seq[22], 0, 131, rng.value());
      seq[22] = with_result(seq[22], 2, 131, rng.value());
      for (int n = 16; n <= 28; n++) begin
        seq[n] = with_read(seq[n], 0, 45);
        seq[n] = with_read(seq[n], 1, 46);
        seq[n] = with_read(seq[n], 2, 131);
      end

      // older value drains while a read of the same register is captured
      seq[30] = with_result(seq[30], 0, 52, rng.value());
      seq[30] = with_result(seq[30], 1, 56, rng.value());
      seq[30] = with_result(seq[30], 2, 60, rng.value());
      seq[31] = with_result(seq[31], 0, 64, rng.value());
      seq[31] = with_result(seq[31], 1, 56, rng.value());
      seq[31] = with_result(seq[31], 2, 68, rng.value());
      for (int n = 26; n <= 46; n++) begin
        seq[n] = with_read(seq[n], 3, 56);
        seq[n] = with_read(seq[n], 4, 56);
      end

      // a result written straight to the macro drops an older buffered one
      seq[50] = with_result(seq[50], 0, 73, rng.value());
      seq[50] = with_result(seq[50], 1, 77, rng.value());
      seq[50] = with_result(seq[50], 2, 81, rng.value());
      seq[51] = with_result(seq[51], 0, 77, rng.value());
      for (int n = 46; n <= 66; n++) begin
        seq[n] = with_read(seq[n], 5, 77);
        seq[n] = with_read(seq[n], 2, 128 + 77);
      end

      // two predicate writes to one number, then against the loop command
      seq[56] = with_pwrite(seq[56], 1, 20, 1'b1);
      seq[56] = with_pwrite(seq[56], 4, 20, 1'b0);
      seq[57] = with_pwrite(seq[57], 0, 21, 1'b0);
      seq[57] = with_pwrite(seq[57], 5, 21, 1'b1);
      seq[58] = with_command(seq[58], CMD_LC_WRITE, 1'b0, 64'd2);
      pr63 = model.physical_pred(63);
      seq[60] = with_command(seq[60], CMD_CTOP, 1'b0, '0);
      seq[60] = with_pwrite(seq[60], 2, pr63, 1'b0);
      seq[61] = with_command(seq[61], CMD_WTOP, 1'b1, '0);
      seq[61] = with_pwrite(seq[61], 3, (pr63 == 16) ? 63 : pr63 - 1, 1'b1);

      // a command and a request in one cycle
      for (int n = 58; n <= 64; n++) begin
        seq[n] = with_read(seq[n], 0, 128 + 40);
        seq[n] = with_read(seq[n], 1, 128 + 127);
        seq[n] = with_dst(seq[n], 0, 128 + 40);
        seq[n] = with_pdst(seq[n], 0, 16);
        seq[n] = with_pdst(seq[n], 1, 63);
      end
      seq[70] = with_command(seq[70], CMD_CLRRRB, 1'b0, '0);
      run_script(seq);
    endtask

    // Reads of the register go on around the write, and results to it are
    // withheld when asked, so that no younger result hides which requests
    // saw the write.
    task debug_write_among(int index, bit withhold);
      if (withhold) begin
        withheld_index = index;
        withheld_until = 32'h7FFF_FFFF;
      end
      debug_write(index, rng.value(), 1'b1);
      withheld_until = cycle + 8;
    endtask

    // Debug write and read among traffic
    task debug_rules();
      int target;
      target = 50;
      traffic_spread(100, 90);
      expect_no_stall = 1'b1;
      hot = '{50, 50, 50, 54, 128 + 50};
      read_hot_pct = 80;
      wait_cycles(20);
      debug_write_among(target, 1'b1);
      debug_write_among(target, 1'b0);
      debug_read(seed % 6, seed % 3, target, 1'b1);
      settle(10);
      expect_no_stall = 1'b0;
    endtask

    // ========================================================================
    // Tests
    // ========================================================================

    task test_workload();
      bit [31:0] rdata;
      set_frame(7, 96, 40, 56);
      queue_command(CMD_LC_WRITE, 1'b0, 64'd100000);
      queue_command(CMD_EC_WRITE, 1'b0, 64'd3);
      wait_script();
      traffic_spread(100, 100);
      read_hot_pct = 60;
      read_wide_pct = 0;
      dst_pct = 100;
      pwrite_pct = 40;
      cmd_pct = 20;
      cmd_set = (1 << CMD_CTOP) | (1 << CMD_CLOOP) | (1 << CMD_WTOP) | (1 << CMD_NOP);
      hot = '{32, 33, 40, 47, 60, 61, 88, 100, 127, 128 + 32, 128 + 33, 128 + 70, 128 + 100, 5, 17};
      expect_no_stall = 1'b1;
      wait_cycles(50);

      @(negedge pins.clk);
      #0.05;
      measure = 1'b1;
      measure_start = $realtime;
      fork
        wait_cycles(1000);
        begin
          repeat (8) begin
            apb_read(RF_STATUS, rdata);
            apb_read(RF_ID, rdata);
            apb_idle(3);
          end
        end
      join
      @(negedge pins.clk);
      #0.05;
      measure = 1'b0;
      measure_end = $realtime;
      $display("FIGURE reads_per_cycle %0.3f", real'(measure_reads) / real'(measure_cycles));
      $display("FIGURE writes_per_cycle %0.3f", real'(measure_writes) / real'(measure_cycles));
      $display("FIGURE window_start_ns %0.1f", measure_start);
      $display("FIGURE window_end_ns %0.1f", measure_end);
      if (measure_reads != 6 * measure_cycles || measure_writes != 3 * measure_cycles)
        fail($sformatf("workload took %0d reads and %0d writes in %0d cycles",
                       measure_reads, measure_writes, measure_cycles));
      settle(10);
      expect_no_stall = 1'b0;
    endtask

    function void burst_start(int bank);
      traffic_off();
      burst_bank   = bank;
      result_mode  = RES_BURST;
      result_pct   = 100;
      read_pct     = 100;
      read_hot_pct = 80;
      for (int n = 0; n < 8; n++)
        burst_pool.push_back(4 * (9 + 3 * n) + bank + ((n % 2) ? 128 : 0));
      foreach (burst_pool[n])
        hot.push_back(burst_pool[n]);
    endfunction

    // Reads go on while the bank drains
    task burst_stop();
      result_mode = RES_NONE;
      pwrite_pct  = 0;
      wait_cycles(24);
    endtask

    // From empty buffers a bank of any depth from 4 to 12 must stall within
    // eight cycles of three results a cycle.
    task burst(int bank, int length, bit from_quiet);
      int first_rise;
      burst_start(bank);
      first_rise = rise_count;
      wait_advance(length);
      if (from_quiet && length >= 8 && rise_count == first_rise)
        fail($sformatf("no stall after %0d cycles of three results into bank %0d", length, bank));
      burst_stop();
    endtask

    // Each bank takes a direct write and one buffered result on bus 1 or 2,
    // and drains that result in the next cycle. Ten such pairs move the
    // head through every entry, so every entry drains a valid result of a
    // row of its own to the macro. Five groups of two buffered results
    // follow. A result presented in cycle t drains at the end of t+2 (t+3
    // for the second of a group), which is the edge that registers the macro
    // read address of a request of t+1 (t+2), so that request must take the
    // value from the retiring register. Every port reads the drained
    // register around that cycle, and after the drain every such register
    // is read on every port and those of the pairs also by a debug read.
    task drain_positions();
      core_in_t seq [$];
      core_in_t s;
      int       drained [$];
      int       paired [$];
      int       row;
      int       base;
      int       waits;
      set_frame(0, 96, 0, 0);
      settle(10);
      for (int bank = 0; bank < 4; bank++) begin
        seq.delete();
        row = 0;
        for (int n = 0; n < 10; n++) begin
          base = seq.size();
          s = with_result('0, 0, bank_row(bank, row), rng.value());
          s = with_result(s, 1 + n % 2, bank_row(bank, row + 1), rng.value());
          seq.push_back(s);
          repeat (3)
            seq.push_back('0);
          for (int k = 0; k < 4; k++)
            seq[base + k] = with_read_all(seq[base + k], bank_row(bank, row + 1));
          drained.push_back(bank_row(bank, row + 1));
          paired.push_back(bank_row(bank, row + 1));
          row += 2;
        end
        for (int n = 0; n < 5; n++) begin
          base = seq.size();
          s = '0;
          for (int b = 0; b < 3; b++)
            s = with_result(s, b, bank_row(bank, row + b), rng.value());
          seq.push_back(s);
          repeat (4)
            seq.push_back('0);
          for (int k = 0; k < 4; k++)
            seq[base + k] = with_read_all(seq[base + k], bank_row(bank, row + 1 + k / 2));
          drained.push_back(bank_row(bank, row + 1));
          drained.push_back(bank_row(bank, row + 2));
          row += 3;
        end
        run_script(seq);
      end
      settle(10);

      seq.delete();
      foreach (drained[n])
        seq.push_back(with_read_all('0, drained[n]));
      run_script(seq);
      read_everything();
      foreach (paired[n]) begin
        debug_op(OP_READ, n % 6, n % 3, paired[n], '0, 1'b1, 1'b0, waits);
        check_register(RF_DEBUG_RDATA);
      end
      settle(10);
    endtask

    task test_conflict();
      drain_positions();
      set_frame(0, 96, 0, 0);
      for (int bank = 0; bank < 4; bank++) begin
        burst(bank, 3, 1'b1);
        burst(bank, 8, 1'b1);
        burst(bank, 20, 1'b1);
      end

      // two banks in turn, and repeated indices
      for (int n = 0; n < 4; n++)
        burst(n % 2 ? 3 : 1, 5, 1'b0);

      // debug accesses while one bank takes three results a cycle
      burst_start(2);
      pwrite_pct = 30;
      debug_write(4 * 40 + 2, rng.value(), 1'b0);
      debug_write(4 * 12 + 2 + 128, rng.value(), 1'b0);
      debug_read(3, 1, 4 * 40 + 2, 1'b0);
      debug_write(4 * 9 + 2, rng.value(), 1'b0);
      debug_read(0, 0, 4 * 9 + 2, 1'b0);
      debug_write(4 * 15 + 2, rng.value(), 1'b0);
      burst_stop();
      settle(30);
      read_everything();
      settle(10);
    endtask

    task test_forward();
      core_in_t seq [$];
      int       p;
      int       n;
      int       base;
      bit [2:0] bus_sets [4];
      bus_sets = '{3'b011, 3'b110, 3'b101, 3'b111};
      set_frame(0, 96, 0, 0);

      // every distance on every bus
      n = 0;
      for (int bus = 0; bus < 3; bus++)
        for (int d = -6; d <= 4; d++) begin
          p = (bus == 1) ? 128 + 34 + n : 34 + n;
          base = 16 * n;
          for (int k = 0; k < 16; k++)
            seq.push_back('0);
          seq[base + 8 + d] = with_result(seq[base + 8 + d], bus, p, rng.value());
          seq[base + 8] = with_read(seq[base + 8], n % 6, p);
          for (int k = 1; k < 16; k++)
            seq[base + k] = with_read(seq[base + k], (n + 1) % 6, p);
          n++;
        end
      expect_no_stall = 1'b1;
      run_script(seq);
      expect_no_stall = 1'b0;

      // one index on two and three buses
      seq.delete();
      for (int k = 0; k < 60; k++)
        seq.push_back('0);
      for (int k = 0; k < 4; k++) begin
        base = 12 * k + 6;
        p = 80 + 5 * k;
        for (int b = 0; b < 3; b++)
          if (bus_sets[k][b])
            seq[base] = with_result(seq[base], b, p, rng.value());
        for (int j = -5; j <= 5; j++)
          for (int i = 0; i < 6; i++)
            seq[base + j] = with_read(seq[base + j], i, p);
      end
      run_script(seq);

      // a buffered value drains at the edge that captures a read of it
      for (int bank = 0; bank < 4; bank++)
        for (int shape = 0; shape < 3; shape++) begin
          seq.delete();
          for (int k = 0; k < 30; k++)
            seq.push_back('0);
          p = 4 * 20 + bank;
          seq[6] = with_result(seq[6], 0, 4 * 21 + bank, rng.value());
          seq[6] = with_result(seq[6], shape == 2 ? 2 : 1, p, rng.value());
          seq[6] = with_result(seq[6], shape == 2 ? 1 : 2, 4 * 22 + bank, rng.value());
          seq[7] = with_result(seq[7], 0, 4 * 23 + bank, rng.value());
          seq[7] = with_result(seq[7], 1, shape == 1 ? 4 * 24 + bank : p, rng.value());
          seq[7] = with_result(seq[7], 2, shape == 1 ? p : 4 * 24 + bank, rng.value());
          if (shape == 2) begin
            seq[8] = with_result(seq[8], 0, 4 * 25 + bank, rng.value());
            seq[8] = with_result(seq[8], 1, p, rng.value());
          end
          for (int k = 2; k < 26; k++)
            for (int i = 0; i < 6; i++)
              seq[k] = with_read(seq[k], i, (i % 2) ? p : 4 * (21 + i / 2) + bank);
          run_script(seq);
        end

      // a result written straight to the macro drops the buffered one
      for (int bank = 0; bank < 4; bank++) begin
        seq.delete();
        for (int k = 0; k < 30; k++)
          seq.push_back('0);
        p = 128 + 4 * 10 + bank;
        seq[6] = with_result(seq[6], 0, 128 + 4 * 11 + bank, rng.value());
        seq[6] = with_result(seq[6], 1, p, rng.value());
        seq[6] = with_result(seq[6], 2, 128 + 4 * 12 + bank, rng.value());
        seq[7 + bank % 2] = with_result(seq[7 + bank % 2], 0, p, rng.value());
        for (int k = 2; k < 26; k++)
          for (int i = 0; i < 6; i++)
            seq[k] = with_read(seq[k], i, (i < 4) ? p : 128 + 4 * 11 + bank);
        run_script(seq);
      end

      // hot registers in two banks, results on any bus
      traffic_off();
      read_pct     = 100;
      read_hot_pct = 100;
      result_mode  = RES_RANDOM;
      result_pct   = 70;
      hot = '{36, 40, 44, 37, 41, 45, 128 + 36, 128 + 37};
      wait_advance(300);
      settle(20);
    endtask

    task test_remap();
      int frames [$];
      int specs [$];
      int bof;
      int sof;
      int sol;
      int sor;
      frames = '{10, 40, 20, 16,   90, 96, 50, 96,   0, 8, 8, 8,   33, 24, 10, 0,
                 5, 0, 0, 0,       95, 96, 0, 8,     60, 72, 30, 64};
      for (int f = 0; f < frames.size(); f += 4) begin
        bof = frames[f];
        sof = frames[f + 1];
        sol = frames[f + 2];
        sor = frames[f + 3];
        traffic_off();
        set_frame(bof, sof, sol, sor);
        read_pct      = 100;
        read_hot_pct  = 60;
        read_wide_pct = 30;
        result_mode   = RES_SPREAD;
        result_pct    = 90;
        pwrite_pct    = 30;
        dst_pct       = 100;
        expect_no_stall = 1'b1;
        for (int r = 0; r < 3; r++) begin
          specs = '{32 + r, 32 + sor - 1 - r, 32 + sor + r, 32 + sof - 1 - r, 32 + sof + r};
          foreach (specs[k])
            if (specs[k] >= 0 && specs[k] <= 127)
              hot.push_back(specs[k]);
          hot.push_back(128 + 32 + r);
          hot.push_back(128 + 127 - r);
        end
        queue_command(CMD_LC_WRITE, 1'b0, 64'd50);
        for (int rot = 0; rot < 9; rot++) begin
          wait_script();
          wait_advance(2);
          queue_command(rot % 3 == 2 ? CMD_CEXIT : CMD_CTOP, 1'b0, '0);
        end
        // wtop and wexit at EC zero and nonzero with LC nonzero
        queue_command(CMD_LC_WRITE, 1'b0, 64'd3);
        queue_command(CMD_EC_WRITE, 1'b0, 64'd0);
        queue_command(CMD_WTOP, 1'b0, '0);
        queue_command(CMD_WTOP, 1'b1, '0);
        queue_command(CMD_WEXIT, 1'b0, '0);
        queue_command(CMD_WEXIT, 1'b1, '0);
        queue_command(CMD_EC_WRITE, 1'b0, 64'd2);
        queue_command(CMD_WTOP, 1'b0, '0);
        queue_command(CMD_WEXIT, 1'b0, '0);
        queue_command(CMD_WEXIT, 1'b0, '0);
        queue_command(CMD_WTOP, 1'b1, '0);
        queue_command(CMD_CLRRRB_PR, 1'b0, '0);
        queue_command(CMD_CTOP, 1'b0, '0);
        queue_command(CMD_CLRRRB, 1'b0, '0);
        queue_command(CMD_NOP, 1'b0, '0);
        queue_command(11 + f / 4 % 5, 1'b0, rng.next());
        wait_script();
        wait_advance(6);
        expect_no_stall = 1'b0;
      end
      settle(10);
    endtask

    task test_loop();
      int commands [8];
      set_frame(3, 64, 20, 32);
      read_pct      = 100;
      read_hot_pct  = 70;
      read_wide_pct = 10;
      result_mode   = RES_SPREAD;
      result_pct    = 80;
      pwrite_pct    = 20;
      dst_pct       = 60;
      collide_pr63  = 1'b1;
      hot = '{32, 33, 47, 63, 64, 95, 128 + 32, 128 + 33, 128 + 127, 7};
      expect_no_stall = 1'b1;
      commands = '{CMD_CTOP, CMD_CLOOP, CMD_CEXIT, CMD_WTOP, CMD_WEXIT, CMD_CTOP, CMD_WTOP, CMD_CLOOP};
      for (int lc = 0; lc <= 4; lc++)
        for (int ec = 0; ec <= 4; ec++) begin
          queue_command(CMD_LC_WRITE, 1'b0, 64'(lc));
          queue_command(CMD_EC_WRITE, 1'b0, 64'(ec));
          for (int n = 0; n < 8; n++)
            queue_command(commands[(n + lc + 2 * ec) % 8], rng.range(0, 1), '0);
          wait_script();
        end

      // saturation of the status, and all six bits of EC
      queue_command(CMD_LC_WRITE, 1'b0, 64'd0);
      queue_command(CMD_EC_WRITE, 1'b0, 64'd34);
      repeat (30)
        queue_command(CMD_CEXIT, 1'b0, '0);
      queue_command(CMD_LC_WRITE, 1'b0, 64'd9);
      queue_command(CMD_EC_WRITE, 1'b0, 64'd12);
      repeat (26)
        queue_command(CMD_CTOP, 1'b0, '0);
      queue_command(CMD_LC_WRITE, 1'b0, 64'hFFFF_FFFF_FFFF_FFFF);
      queue_command(CMD_CLOOP, 1'b0, '0);
      queue_command(CMD_CLOOP, 1'b0, '0);
      queue_command(CMD_EC_WRITE, 1'b0, 64'hFFFF_FFFF_FFFF_FFC5);
      queue_command(CMD_WEXIT, 1'b0, '0);
      queue_command(CMD_LC_WRITE, 1'b0, 64'h1_0000_0000);
      queue_command(CMD_CTOP, 1'b0, '0);
      queue_command(CMD_CEXIT, 1'b0, '0);
      queue_command(CMD_LC_WRITE, 1'b0, 64'd4);
      queue_command(CMD_EC_WRITE, 1'b0, 64'd8);
      repeat (14)
        queue_command(CMD_CEXIT, 1'b0, '0);
      wait_script();

      // random loop commands every cycle
      cmd_pct = 100;
      cmd_set = (1 << CMD_CLOOP) | (1 << CMD_CTOP) | (1 << CMD_CEXIT) | (1 << CMD_WTOP) | (1 << CMD_WEXIT)
              | (1 << CMD_LC_WRITE) | (1 << CMD_EC_WRITE) | (1 << CMD_CLRRRB_PR);
      wait_advance(200);
      expect_no_stall = 1'b0;
      settle(10);
    endtask

    task test_debug();
      bit [31:0] rdata;
      bit        err;
      int        waits;
      bit        aborted;
      int        unmapped [$];
      int        targets [$];
      int        target;
      bit [81:0] value;

      set_frame(0, 96, 0, 0);
      traffic_spread(80, 70);
      expect_no_stall = 1'b1;

      // registers, unmapped addresses and operation 3
      apb_check(RF_ID, 32'h5246_0001, 32'hFFFF_FFFF);
      apb_check(12'h003, 32'h5246_0001, 32'hFFFF_FFFF);
      apb_check(RF_STATUS, 32'h0, 32'hF);
      apb_check(RF_OVERFLOW, 32'h0, 32'hFFFF_FFFF);
      check_log();
      apb_write(RF_INJECT, 32'hFFFF_FFC0);
      apb_check(RF_INJECT, 32'h0, 32'hFFFF_FFFF);
      for (int w = 0; w < 3; w++) begin
        apb_write(RF_DEBUG_WDATA0 + 12'(4 * w), 32'hFFFF_FFFF);
        check_register(RF_DEBUG_WDATA0 + 12'(4 * w));
        apb_write(RF_DEBUG_WDATA0 + 12'(4 * w + 1), 32'h0F0F_A5A5 ^ w);
        check_register(RF_DEBUG_WDATA0 + 12'(4 * w));
      end
      apb_write(RF_ID, 32'h0);
      apb_write(RF_STATUS, 32'hF);
      apb_write(RF_PARITY_LOG, 32'hFFFF_FFFF);
      apb_write(RF_OVERFLOW, 32'hFFFF_FFFF);
      apb_write(RF_DEBUG_RDATA, 32'hFFFF_FFFF);
      apb_write(RF_DEBUG_RSTATUS, 32'h1);
      check_apb_registers();
      unmapped = '{12'h014, 12'h01C, 12'h02C, 12'h03C, 12'h040, 12'hFFC};
      foreach (unmapped[n]) begin
        apb_transfer(n % 2, unmapped[n], 32'hFFFF_FFFF, 1'b0, rdata, err, waits, aborted);
        if (!err || waits != 0 || (n % 2 == 0 && rdata != 0))
          fail($sformatf("unmapped %03h: pslverr %b, %0d wait states, data %h",
                         unmapped[n], err, waits, rdata));
      end
      apb_transfer(1'b1, RF_DEBUG_CTRL, ctrl_word(3, 1, 0, 77), 1'b0, rdata, err, waits, aborted);
      regs.refused();
      if (!err || waits != 0)
        fail($sformatf("debug operation 3: pslverr %b after %0d wait states", err, waits));
      check_apb_registers();

      // debug reads of every word, in every partition
      targets = '{1, 130, 255};
      foreach (targets[n])
        for (int word = 0; word < 3; word++)
          debug_read((2 * n + word) % 6, word, targets[n], 1'b1);

      // debug writes, also to the constant registers, read back on every port
      targets = '{3, 129, 0, 255};
      foreach (targets[n]) begin
        target = targets[n];
        value  = rng.value();
        debug_write(target, value, 1'b1);
        script.push_back(with_read_all('0, target));
        debug_read(n % 6, n % 3, target, 1'b1);
      end

      // order against traffic
      hot = '{60, 60, 61, 128 + 60};
      read_hot_pct = 90;
      result_pct = 100;
      for (int n = 0; n < 2; n++) begin
        debug_write_among(60, n == 0);
        debug_read(2 * n + 2, 2 - n, 60, 1'b1);
      end

      // parity injection, one partition at a time
      value = rng.value();
      debug_clear();
      for (int part = 0; part < 6; part++) begin
        target     = 4 * part + 90;
        no_results = 1'b1;
        read_pct   = 0;
        apb_write(RF_INJECT, 32'(1 << part | 1 << (part + 1) % 6));
        apb_idle(2);
        debug_write(target, value, 1'b1);
        apb_write(RF_INJECT, 32'h0);
        apb_idle(2);
        script.push_back(with_read('0, part, target));
        script.push_back(with_read_all('0, target));
        apb_idle(2);
        if (!regs.log_valid || regs.log_part != part || regs.log_index != target)
          fail($sformatf("bench: injected partition %0d gave no parity error on its port", part));
        check_log();
        debug_read((part + 1) % 6, 0, target, 1'b1);
        if (!regs.rstatus)
          fail("bench: debug read of an injected row expects no parity error");
        if (part % 2 == 0)
          debug_read((part + 2) % 6, 1, target, 1'b1);
        debug_clear();
        no_results = 1'b0;
        script.push_back(with_result('0, 1, target, rng.value()));
        read_pct = 80;
        apb_idle(2);
      end
      debug_clear();
      debug_parity_words();
      settle(20);
      expect_no_stall = 1'b0;
    endtask

    // For each word, a row written by a debug write with one partition
    // injected reads with a parity error there and without one elsewhere.
    task debug_parity_words();
      int        injected [3];
      int        clean [3];
      int        target;
      injected = '{0, 5, 2};
      clean    = '{3, 0, 4};
      for (int word = 0; word < 3; word++) begin
        target     = 128 + 4 * (10 + 5 * word) + word + 1;
        no_results = 1'b1;
        read_pct   = 0;
        apb_write(RF_INJECT, 32'(1 << injected[word]));
        apb_idle(2);
        debug_write(target, rng.value(), 1'b1);
        apb_write(RF_INJECT, 32'h0);
        apb_idle(2);
        debug_read(injected[word], word, target, 1'b1);
        if (!regs.rstatus)
          fail("bench: debug read of an injected row expects no parity error");
        debug_read(clean[word], word, target, 1'b1);
        if (regs.rstatus)
          fail("bench: debug read of a clean row expects a parity error");
        debug_read(injected[word], 2 - word, target, 1'b1);
        no_results = 1'b0;
        script.push_back(with_result('0, 2, target, rng.value()));
        read_pct = 80;
        apb_idle(2);
      end
    endtask

    // Every GR and FR row holds a nonzero value before the core reset, and
    // in partitions 0, 2 and 4 also wrong parity. Injection stays on through
    // the row clear, which must still store correct parity. Every port then
    // reads every register from the first advance cycle on, first through
    // the reset frame and then through an identity frame, and debug reads
    // cover each bank and partition. The parity log entry of the fill and an
    // overflow flag set before it must both be cleared by the core reset.
    task reset_after_fill();
      core_in_t  s;
      bit [81:0] value;
      bit        bad;
      int        index;

      traffic_off();
      set_frame(0, 96, 0, 0);
      settle(10);
      overflow_exact(2, 1, 1'b0);
      apb_write(RF_INJECT, 32'h15);
      apb_idle(2);
      model.result_inject = 6'h15;
      prefill();
      settle(10);
      for (index = 0; index < 256; index++) begin
        model.row_value(index, 0, value, bad);
        if (!is_constant(index) && (value == '0 || !bad))
          fail($sformatf("bench: register %02h is zero or not injected before the core reset", index));
      end
      read_everything();
      check_log();
      check_register(RF_OVERFLOW);
      if (!regs.log_valid || regs.overflow == 0)
        fail("bench: no parity log entry or overflow flag before the core reset");
      debug_read(2, 1, bank_row(3, 7), 1'b1);
      if (!regs.rstatus)
        fail("bench: debug read of an injected row expects no parity error");
      debug_read(1, 0, bank_row(3, 7), 1'b1);
      settle(4);

      // core reset with injection on
      @(posedge pins.clk);
      #(period_ns * 0.17);
      rst_n = 1'b0;
      wait_cycles(6);
      for (int n = 0; n < 256; n++) begin
        s = '0;
        for (int i = 0; i < 6; i++)
          s = with_read(s, i, (n + 43 * i) % 256);
        script.push_back(s);
      end
      clear_exact = 1'b1;
      #(period_ns * 0.23);
      rst_n = 1'b1;
      wait_clear();
      clear_exact = 1'b0;

      // parity log and overflow flags cleared with the core
      check_log();
      check_register(RF_OVERFLOW);
      wait_script();
      read_everything();
      for (int n = 0; n < 8; n++) begin
        index = bank_row(n % 4, 9 * n + 3);
        debug_read(n % 6, n % 3, index, 1'b1);
        if (regs.rdata != 0 || regs.rstatus)
          fail($sformatf("bench: debug read of %02h after the row clear expects nonzero data or a parity error",
                         index));
      end

      apb_write(RF_INJECT, 32'h0);
      apb_idle(2);
      model.result_inject = '0;

      check_log();
      check_register(RF_OVERFLOW);
      debug_clear();
    endtask

    task test_core_reset();
      bit [31:0] rdata;
      bit        err;
      int        waits;
      bit        aborted;
      int        target;
      bit [81:0] value;

      reset_after_fill();

      set_frame(0, 96, 0, 0);
      traffic_spread(100, 100);
      cmd_pct = 10;
      cmd_set = (1 << CMD_CTOP) | (1 << CMD_CLOOP) | (1 << CMD_LC_WRITE);
      apb_write(RF_DEBUG_WDATA0, 32'h1234_5678);
      apb_write(RF_INJECT, 32'h0);
      wait_cycles(40);

      // reset in mid-traffic, status readable, debug access refused
      fork
        core_reset(120);
        begin
          apb_idle(2);
          apb_check(RF_STATUS, 32'h1, 32'h1);
          apb_transfer(1'b1, RF_DEBUG_CTRL, ctrl_word(OP_READ, 2, 0, 40), 1'b0, rdata, err, waits, aborted);
          regs.refused();
          if (!err)
            fail("debug read while rst_n is asserted completed without pslverr");
          apb_check(RF_DEBUG_WDATA0, 32'h1234_5678, 32'hFFFF_FFFF);
          apb_check(RF_STATUS, 32'h1, 32'h1);
        end
      join

      // a debug write issued in the row clear waits for its end
      apb_idle(2);
      apb_check(RF_STATUS, 32'h2, 32'h3);
      target = 4 * 17 + 1;
      value  = rng.value();
      debug_op(OP_WRITE, 4, 0, target, value, 1'b0, 1'b0, waits);
      if ($realtime < release_time + 64 * period_ns)
        fail($sformatf("debug write issued in the row clear completed %0.1f ns after rst_n rose",
                       $realtime - release_time));
      wait_clear();
      apb_check(RF_STATUS, 32'h0, 32'hF);
      settle(12);
      read_everything();

      // reset before the core acknowledges a debug read
      traffic_spread(100, 100);
      wait_cycles(30);
      reset_on_rise = 1'b1;
      fork
        debug_op(OP_READ, 1, 1, 70, '0, 1'b1, 1'b1, waits);
        begin
          while (rst_n)
            @(posedge pins.clk);
          wait_cycles(20);
          #(period_ns * 0.3);
          rst_n = 1'b1;
        end
      join
      reset_on_rise = 1'b0;
      wait_clear();

      // reset after the core has made a debug read, before APB completes
      traffic_spread(100, 100);
      wait_cycles(40);
      fork
        debug_op(OP_READ, 5, 0, 70, '0, 1'b1, 1'b0, waits);
        begin
          wait_debug_taken();
          while (dbg_pending && stall_prev)
            @(posedge pins.clk);
          wait_cycles(5);
          if (!dbg_pending)
            fail("bench: the debug read completed before rst_n was asserted");
          core_reset(20);
        end
      join
      check_register(RF_DEBUG_RDATA);
      wait_clear();

      // debug write and read issued at the end of the row clear
      traffic_spread(100, 100);
      wait_cycles(20);
      core_reset(10);
      wait_cycles(50);
      target = 128 + 4 * 5 + 3;
      value  = rng.value();
      debug_op(OP_WRITE, 0, 0, target, value, 1'b0, 1'b0, waits);
      debug_read(3, 2, target, 1'b0);
      core_reset(10);
      wait_cycles(56);
      debug_read(0, 0, 5, 1'b0);
      wait_clear();
      settle(10);
      set_frame(0, 96, 0, 0);
      traffic_spread(100, 100);
      wait_cycles(60);
      settle(10);
      if (first_with_traffic < 5)
        fail($sformatf("only %0d first advance cycles after a core reset carried a request and a result",
                       first_with_traffic));

      for (int shape = 0; shape < 3; shape++)
        clear_breach(shape);
      debug_core_reset_sweep();
      debug_read_reset_sweep();
    endtask

    // Results on the three buses during the row clear, which breaks the stall
    // contract on purpose. The clear holds every write port, so every result
    // enters its bank's buffer, bus 0 included, and nothing drains until the
    // clear ends. Shape 0 gives each bank nine results on bus 0 alone, so bus
    // 0 loads every entry. Shape 1 mixes the buses, in a different order in
    // each bank. Shape 2 sends banks 0 to 2 more than nine results, where the
    // lower buses take the free entries and the others are lost.
    task clear_breach(int shape);
      core_in_t  s;
      int        written [$];
      int        row;
      int        buses [$];
      int        losses [$];
      bit [31:0] flags;

      settle(10);
      @(posedge pins.clk);
      #(period_ns * 0.17);
      rst_n = 1'b0;
      flags = '0;
      for (int n = 0; n < 5; n++)
        force_cycle('0);
      for (int bank = 0; bank < 4; bank++) begin
        case (shape)
          0: buses = '{1, 1, 1, 1, 1, 1, 1, 1, 1};
          1: begin
            buses = '{7, 3, 6, 1, 4};
            for (int k = 0; k < bank; k++)
              buses.push_back(buses.pop_front());
          end
          default:
            case (bank)
              0: buses = '{3, 3, 3, 3, 7};
              1: buses = '{7, 7, 1, 7};
              2: buses = '{7, 7, 7, 1, 6};
              3: buses = '{7, 7, 7};
            endcase
        endcase
        losses = '{};
        foreach (buses[k])
          losses.push_back(0);
        if (shape == 2)
          case (bank)
            0: losses[4] = 3'b110;
            1: losses[3] = 3'b100;
            2: begin
              losses[3] = 3'b001;
              losses[4] = 3'b110;
            end
            default: ;
          endcase

        row = 0;
        foreach (buses[k]) begin
          s = '0;
          for (int b = 0; b < 3; b++)
            if (buses[k][b]) begin
              s = with_result(s, b, bank_row(bank, row), rng.value());
              written.push_back(bank_row(bank, row));
              row++;
            end
          if (losses[k] != 0)
            for (int p = 0; p < 6; p++)
              flags[4 * p + bank] = 1'b1;
          force_cycle(s, 3'(losses[k]));
        end
      end

      // reads from the first advance cycle on, first from the buffers
      foreach (written[n])
        script.push_back(with_read_all('0, written[n]));
      clear_extra = 12;
      wait_cycles(6);
      #(period_ns * 0.23);
      rst_n = 1'b1;
      wait_clear();
      if (forced.size() != 0)
        fail($sformatf("bench: %0d forced cycles left after the row clear", forced.size()));
      wait_script();
      clear_extra = 0;
      for (int n = 0; n < written.size(); n += 5)
        debug_read(n % 6, n % 3, written[n], 1'b1);
      regs.overflow = flags;
      check_register(RF_OVERFLOW);
      check_register(RF_STATUS);
      debug_clear();
    endtask

    // Cycles from the start of a debug transfer to the rise and the fall of
    // its req_stall, on an idle core
    task debug_timing(int op, int index, output int rise, output int fall);
      int        start;
      int        waits;
      bit [81:0] value;
      value = rng.value();
      apb_write(RF_DEBUG_WDATA0, value[31:0]);
      apb_write(RF_DEBUG_WDATA1, value[63:32]);
      apb_write(RF_DEBUG_WDATA2, {14'd0, value[81:64]});
      settle(10);
      fork
        debug_op(op, 1, 0, index, value, 1'b1, 1'b0, waits);
        begin
          dbg_rise = -1;
          dbg_fall = -1;
          while (!apb_busy)
            @(posedge pins.clk);
          start = cycle;
          while (dbg_fall < 0)
            @(posedge pins.clk);
        end
      join
      rise = dbg_rise - start;
      fall = dbg_fall - start;
      $display("debug operation %0d: req_stall from cycle %0d to %0d of the transfer", op, rise, fall);
    endtask

    // A debug access with rst_n asserted a number of cycles after its APB
    // transfer starts. What the core had done by the first reset edge is
    // read from req_stall. An access that the core had not taken must fail.
    // One whose req_stall fell at least two edges before that edge counts as
    // acknowledged, which allows the core one edge from the end of the stall
    // to the acknowledge, and must complete with its data. In between either
    // outcome is allowed if it is consistent. A write must never land after
    // the row clear, and a read that completes returns the row as it was
    // before the reset.
    task access_under_core_reset(int op, int part, int word, int index, int offset,
                                 ref int outcomes [6]);
      bit [31:0] rdata;
      bit        err;
      int        waits;
      bit        aborted;
      bit        taken;
      bit        acknowledged;
      bit        completed;
      realtime   done_time;
      bit [31:0] previous;
      bit [31:0] word_before;
      bit [81:0] value;
      bit [81:0] row_before;
      bit        bad;
      string     name;

      name = $sformatf("debug %s of %02h at reset offset %0d", op == OP_WRITE ? "write" : "read", index, offset);
      settle(4);
      value = rng.value();
      if (op == OP_READ)
        run_script('{with_result('0, 0, index, value)});
      else begin
        apb_write(RF_DEBUG_WDATA0, value[31:0]);
        apb_write(RF_DEBUG_WDATA1, value[63:32]);
        apb_write(RF_DEBUG_WDATA2, {14'd0, value[81:64]});
      end
      settle(6);
      model.row_value(index, part, row_before, bad);
      word_before = (word == 0) ? row_before[31:0] : (word == 1) ? row_before[63:32] : {14'd0, row_before[81:64]};
      previous    = regs.rdata;

      dbg_op       = op;
      dbg_part     = part;
      dbg_word     = word;
      dbg_index    = index;
      dbg_value    = value;
      dbg_assigned = 1'b0;
      dbg_rise     = -1;
      dbg_fall     = -1;
      dbg_t0       = $realtime;
      dbg_pending  = 1'b1;
      completed    = 1'b0;
      fork
        begin
          apb_transfer(1'b1, RF_DEBUG_CTRL, ctrl_word(op, part, word, index), 1'b0, rdata, err, waits, aborted);
          done_time = $realtime;
        end
        begin
          while (!apb_busy)
            @(posedge pins.clk);
          wait_cycles(offset);
          #(period_ns * 0.17);
          rst_n        = 1'b0;
          dbg_pending  = 1'b0;
          taken        = dbg_rise >= 0;
          acknowledged = dbg_fall >= 0;
          completed    = !apb_busy;
          wait_cycles(4);
          #(period_ns * 0.23);
          rst_n = 1'b1;
        end
      join
      wait_clear();

      if (aborted)
        fail($sformatf("%s: transfer aborted", name));
      else if (!taken && !err)
        fail($sformatf("%s: rst_n came before the core took it, yet it completed without pslverr", name));
      else if (acknowledged && err)
        fail($sformatf("%s: its req_stall fell two edges before rst_n, yet it completed with pslverr", name));
      else if (err && done_time < release_time + 64.0 * period_ns)
        fail($sformatf("%s: pslverr %0.1f ns after rst_n rose, before the rows were cleared",
                       name, done_time - release_time));
      outcomes[!taken ? 0 : acknowledged ? (completed ? 5 : 4) : (err ? 2 : 3)]++;

      // consistency with what the core did
      if (err) begin
        regs.refused();
        if (op == OP_READ) begin
          apb_read(RF_DEBUG_RDATA, rdata);
          if (rdata != previous && !(taken && rdata == word_before))
            fail($sformatf("%s: pslverr, RF_DEBUG_RDATA %h is neither the earlier %h nor the row's %h",
                           name, rdata, previous, word_before));
          regs.rdata = rdata;
        end
      end else begin
        regs.operation(ctrl_word(op, part, word, index), word_before, bad);
        if (op == OP_READ)
          check_register(RF_DEBUG_RDATA);
      end
      if (op == OP_WRITE) begin
        run_script('{with_read_all('0, index)});
        debug_read((part + 1) % 6, word, index, 1'b1);
      end
    endtask

    // Sweep of rst_n over a debug write and a debug read, from before the
    // core takes the request to after it acknowledges
    task debug_core_reset_sweep();
      int rise;
      int fall;
      int outcomes [6];
      int index;
      set_frame(0, 96, 0, 0);
      for (int op = OP_WRITE; op >= OP_READ; op--) begin
        outcomes = '{default: 0};
        debug_timing(op, 4 * 30 + 2, rise, fall);
        for (int offset = rise - 4; offset <= fall + 21; offset += (offset < fall + 3) ? 1 : 6) begin
          index = (op == OP_WRITE) ? 4 * (33 + offset % 20) + offset % 4 : 128 + 4 * (5 + offset % 20) + offset % 4;
          access_under_core_reset(op, offset % 6, offset % 3, index, offset, outcomes);
        end
        $display("debug operation %0d under rst_n: %0d not taken, %0d taken and failed, %0d taken and completed, %0d acknowledged in flight, %0d acknowledged and complete",
                 op, outcomes[0], outcomes[2], outcomes[3], outcomes[4], outcomes[5]);
        if (outcomes[0] == 0 || outcomes[2] + outcomes[3] == 0 || outcomes[4] == 0)
          fail("bench: the rst_n sweep missed a phase of the debug access");
      end
    endtask

    // A debug read of a row with wrong parity, with rst_n asserted a number
    // of cycles after its APB transfer starts. The rules on pslverr are
    // those of the rst_n sweep above. A read that completes without pslverr
    // must return the word and the parity error as they were before the
    // reset, in RF_DEBUG_RDATA and RF_DEBUG_RSTATUS alike.
    //
    // The acknowledge reaches the APB side through two synchronizer flops
    // and the transfer completes an APB cycle after that. A read that
    // completes more than three APB cycles and three core cycles after
    // rst_n fell was therefore acknowledged before the reset and seen by the
    // APB side only after the reset had acted in the core.
    task read_under_core_reset(int offset, ref int outcomes [4]);
      bit [31:0] rdata;
      bit        err;
      int        waits;
      bit        aborted;
      bit        taken;
      bit        acknowledged;
      bit        completed;
      realtime   assert_time;
      realtime   done_time;
      bit [31:0] previous_data;
      bit        previous_status;
      bit [31:0] word_before;
      bit [81:0] row_before;
      bit        bad;
      int        part;
      int        word;
      int        index;
      string     name;

      part  = offset % 6;
      word  = offset % 3;
      index = 128 + 4 * (40 + offset % 20) + offset % 4;
      name  = $sformatf("debug read of injected row %02h at reset offset %0d", index, offset);

      // row with wrong parity in every partition
      settle(4);
      run_script('{with_result('0, 0, index, rng.value())});
      settle(6);
      model.row_value(index, part, row_before, bad);
      if (!bad)
        fail($sformatf("bench: %s: the row holds correct parity", name));
      word_before     = (word == 0) ? row_before[31:0] : (word == 1) ? row_before[63:32] : {14'd0, row_before[81:64]};
      previous_data   = regs.rdata;
      previous_status = regs.rstatus;

      // transfer and reset
      dbg_op       = OP_READ;
      dbg_part     = part;
      dbg_word     = word;
      dbg_index    = index;
      dbg_value    = '0;
      dbg_assigned = 1'b0;
      dbg_rise     = -1;
      dbg_fall     = -1;
      dbg_t0       = $realtime;
      dbg_pending  = 1'b1;
      completed    = 1'b0;
      fork
        begin
          apb_transfer(1'b1, RF_DEBUG_CTRL, ctrl_word(OP_READ, part, word, index), 1'b0, rdata, err, waits, aborted);
          done_time = $realtime;
        end
        begin
          while (!apb_busy)
            @(posedge pins.clk);
          wait_cycles(offset);
          #(period_ns * 0.17);
          rst_n        = 1'b0;
          assert_time  = $realtime;
          dbg_pending  = 1'b0;
          taken        = dbg_rise >= 0;
          acknowledged = dbg_fall >= 0;
          completed    = !apb_busy;
          wait_cycles(4);
          #(period_ns * 0.23);
          rst_n = 1'b1;
        end
      join
      wait_clear();

      // outcome against what the core had done
      if (aborted)
        fail($sformatf("%s: transfer aborted", name));
      else if (!taken && !err)
        fail($sformatf("%s: rst_n came before the core took it, yet it completed without pslverr", name));
      else if (acknowledged && err)
        fail($sformatf("%s: its req_stall fell two edges before rst_n, yet it completed with pslverr", name));

      if (err) begin
        outcomes[0]++;
        regs.refused();
        apb_read(RF_DEBUG_RDATA, rdata);
        regs.rdata = rdata;
        apb_read(RF_DEBUG_RSTATUS, rdata);
        regs.rstatus = rdata[0];
        if ({regs.rdata, regs.rstatus} != {previous_data, previous_status}
            && !(taken && {regs.rdata, regs.rstatus} == {word_before, bad}))
          fail($sformatf("%s: pslverr, RF_DEBUG_RDATA %h and RF_DEBUG_RSTATUS %b are neither the earlier %h %b nor the row's %h %b",
                         name, regs.rdata, regs.rstatus, previous_data, previous_status, word_before, bad));
      end else begin
        if (completed)
          outcomes[3]++;
        else if (done_time - assert_time > 30.0 + 3.0 * period_ns)
          outcomes[2]++;
        else
          outcomes[1]++;
        regs.operation(ctrl_word(OP_READ, part, word, index), word_before, bad);
        check_register(RF_DEBUG_RDATA);
        check_register(RF_DEBUG_RSTATUS);
      end
    endtask

    // Sweep of rst_n from a cycle before the end of the debug read's stall
    // to eight cycles after it, with injection on in every partition.
    // Results are withheld while it is on, since a forwarded value carries
    // no parity error.
    task debug_read_reset_sweep();
      int rise;
      int fall;
      int outcomes [4];

      traffic_off();
      set_frame(0, 96, 0, 0);
      settle(10);
      apb_write(RF_INJECT, 32'h3F);
      apb_idle(2);
      model.result_inject = 6'h3F;
      debug_timing(OP_READ, 128 + 4 * 30 + 2, rise, fall);

      outcomes = '{default: 0};
      for (int offset = fall - 1; offset <= fall + 8; offset++)
        read_under_core_reset(offset, outcomes);

      apb_write(RF_INJECT, 32'h0);
      apb_idle(2);
      model.result_inject = '0;
      $display("debug read of an injected row under rst_n: %0d failed, %0d completed, %0d completed after the reset acted in the core, %0d completed before rst_n",
               outcomes[0], outcomes[1], outcomes[2], outcomes[3]);
      if (outcomes[2] < 2)
        fail("bench: fewer than two debug reads completed after the reset acted in the core");
    endtask

    task apb_reset_pulse(int cycles);
      @(posedge pins.apb_pclk);
      #1;
      apb_abort   = 1'b1;
      apb_presetn = 1'b0;
      regs.apb_reset();
      apb_idle(cycles);
      apb_abort   = 1'b0;
      apb_presetn = 1'b1;
    endtask

    // A debug read with apb_presetn asserted a number of APB cycles after
    // its transfer starts, and a read of another register in the first
    // cycle after the reset ends. The second read must complete with its
    // own word at every offset, also when the first one's acknowledge is
    // still on its way.
    task access_under_apb_reset(int offset, int pulse, int first, int second, ref int outcomes [4]);
      bit [31:0] rdata;
      bit        err;
      int        waits;
      bit        aborted;
      bit        first_done;
      bit        taken;
      bit        stalled;
      int        rises;
      bit [81:0] value;
      bit        bad;
      bit [31:0] word_first;
      bit [31:0] word_second;
      int        part;
      int        word;
      string     name;

      name = $sformatf("debug read of %02h after an APB reset at offset %0d", second, offset);
      part = offset % 6;
      word = offset % 3;
      settle(2);
      do begin
        word_first  = 32'(rng.next());
        word_second = 32'(rng.next());
        run_script('{with_result(with_result('0, 0, first, {word_first, word_first, word_first}), 1, second,
                                 {word_second, word_second, word_second})});
      end while (word_first[17:0] == word_second[17:0]);
      settle(6);
      model.row_value(second, (part + 3) % 6, value, bad);
      word_second = (word == 0) ? value[31:0] : (word == 1) ? value[63:32] : {14'd0, value[81:64]};

      dbg_pending = 1'b0;
      first_done  = 1'b0;
      taken       = 1'b0;
      rises       = rise_count;
      fork
        begin
          apb_transfer(1'b1, RF_DEBUG_CTRL, ctrl_word(OP_READ, part, word, first), 1'b0, rdata, err, waits, aborted);
          first_done = !aborted;
        end
        begin
          @(posedge pins.apb_pclk);
          while (!apb_busy)
            @(posedge pins.apb_pclk);
          repeat (offset)
            @(posedge pins.apb_pclk);
          taken   = rise_count != rises;
          stalled = stall_prev;
          apb_reset_pulse(pulse);
          apb_transfer(1'b1, RF_DEBUG_CTRL, ctrl_word(OP_READ, (part + 3) % 6, word, second), 1'b1,
                       rdata, err, waits, aborted);
          if (aborted || err)
            fail($sformatf("%s: aborted %b, pslverr %b", name, aborted, err));
          else
            regs.operation(ctrl_word(OP_READ, (part + 3) % 6, word, second), word_second, bad);
        end
      join
      outcomes[first_done ? 3 : !taken ? 0 : stalled ? 1 : 2]++;
      apb_read(RF_DEBUG_RDATA, rdata);
      if (rdata != word_second)
        fail($sformatf("%s: RF_DEBUG_RDATA %h, expected %h%s", name, rdata, word_second,
                       rdata == word_first ? " (the word of the read before the reset)" : ""));
      check_register(RF_DEBUG_RSTATUS);
      check_register(RF_DEBUG_CTRL);
    endtask

    // Two passes with different reset lengths, so that the APB edges fall
    // at other points of the core's handshake
    task debug_apb_reset_sweep();
      int outcomes [4];
      int n;
      outcomes = '{default: 0};
      traffic_off();
      settle(10);
      n = 0;
      for (int pass = 0; pass < 2; pass++)
        for (int offset = 0; offset < 9; offset++) begin
          access_under_apb_reset(offset, 1 + pass + offset % 2, 4 * (40 + n) + n % 4,
                                 128 + 4 * (2 + n) + (n + 1) % 4, outcomes);
          n++;
        end
      $display("debug read under apb_presetn: %0d reset before the core stalled, %0d during the stall, %0d with the acknowledge on its way, %0d after completion",
               outcomes[0], outcomes[1], outcomes[2], outcomes[3]);
      if (outcomes[0] == 0 || outcomes[1] == 0 || outcomes[2] == 0)
        fail("bench: the apb_presetn sweep missed a phase of the debug access");
    endtask

    // A parity log entry and overflow flags are core state, so they stay
    // through an APB reset, while RF_INJECT and the debug registers return
    // to their reset values. Each of those holds another value before the
    // reset. Results are withheld while injection is on, and reads go on
    // through the reset.
    task apb_reset_keeps_errors();
      bit [31:0] rdata;
      bit        err;
      int        waits;
      bit        aborted;
      bit [31:0] data;
      bit [31:0] mask;
      int        target;

      set_frame(0, 96, 0, 0);
      overflow_exact(3, 0, 1'b0);

      // parity log entry from an injected row, read on its own port
      target     = 128 + 4 * 19 + 2;
      no_results = 1'b1;
      apb_write(RF_INJECT, 32'h10);
      apb_idle(2);
      debug_write(target, rng.value(), 1'b1);
      run_script('{with_read('0, 4, target), with_read_all('0, target)});
      wait_cycles(8);
      if (!regs.log_valid || regs.log_part != 4 || regs.log_index != target)
        fail("bench: the injected row gave no parity log entry");

      // APB registers away from their reset values
      apb_write(RF_INJECT, 32'h2D);
      debug_read(4, 1, target, 1'b1);
      foreach (register_list[n])
        if (register_list[n] >= RF_INJECT && regs.read(register_list[n], data, mask) && data == 0)
          fail($sformatf("bench: register %03h holds its reset value before the APB reset", register_list[n]));
      check_apb_registers();

      // Reset among reads, the parity log read in the first cycle after it.
      // The reads keep off the injected row, because a new parity error
      // would refill a log that the reset had wrongly cleared.
      traffic_spread(100, 0);
      hot = '{128 + 4 * 20 + 3, 45, 44};
      reserved_index = target;
      reserve_active = 1'b1;
      wait_cycles(20);
      apb_reset_pulse(3);
      apb_transfer(1'b0, RF_PARITY_LOG, '0, 1'b1, rdata, err, waits, aborted);
      void'(regs.read(RF_PARITY_LOG, data, mask));
      if (err || (rdata & mask) != (data & mask))
        fail($sformatf("first read after the APB reset: RF_PARITY_LOG %h, expected %h, pslverr %b",
                       rdata, data, err));
      check_register(RF_OVERFLOW);
      check_register(RF_STATUS);
      check_apb_registers();
      if (!regs.log_valid || regs.overflow == 0)
        fail("bench: the APB reset cleared the expected parity log or overflow flags");

      settle(10);
      reserve_active = 1'b0;
      reserve_until  = cycle;
      no_results     = 1'b0;
      debug_clear();
    endtask

    task test_apb_reset();
      bit [31:0] rdata;
      bit        err;
      int        waits;
      bit        aborted;
      int        target;
      bit [81:0] value;

      apb_reset_keeps_errors();

      set_frame(0, 96, 0, 0);
      traffic_spread(100, 90);
      hot = '{44, 44, 45, 128 + 44};
      expect_no_stall = 1'b1;
      apb_write(RF_DEBUG_WDATA0, 32'hCAFE_0001);
      apb_write(RF_DEBUG_WDATA2, 32'h0003_0001);
      apb_write(RF_INJECT, 32'h0);
      debug_read(2, 1, 45, 1'b1);

      // reset in mid-traffic, a register read in the first cycle after it
      apb_reset_pulse(5);
      apb_transfer(1'b0, RF_ID, '0, 1'b1, rdata, err, waits, aborted);
      if (err || rdata != 32'h5246_0001)
        fail($sformatf("first read after the APB reset: %h, pslverr %b", rdata, err));
      check_apb_registers();

      // reset during a debug write, which the core still makes
      target = 44;
      value  = rng.value();
      fork
        debug_op(OP_WRITE, 1, 0, target, value, 1'b1, 1'b0, waits);
        begin
          wait_debug_taken();
          apb_reset_pulse(4);
          apb_transfer(1'b1, RF_DEBUG_WDATA1, 32'h5555_AAAA, 1'b1, rdata, err, waits, aborted);
          if (err)
            fail("first write after the APB reset: pslverr");
          regs.write(RF_DEBUG_WDATA1, 32'h5555_AAAA);
        end
      join
      check_apb_registers();
      wait_cycles(60);

      // reset during a debug read, whose data is dropped
      fork
        debug_op(OP_READ, 3, 0, 45, '0, 1'b1, 1'b0, waits);
        begin
          wait_debug_taken();
          apb_reset_pulse(4);
          apb_transfer(1'b0, RF_DEBUG_RDATA, '0, 1'b1, rdata, err, waits, aborted);
          if (err || rdata != 0)
            fail($sformatf("first read after the APB reset: debug data %h, pslverr %b", rdata, err));
        end
      join
      wait_cycles(60);

      // a debug read as the first access after the reset
      fork
        debug_op(OP_READ, 4, 2, 44, '0, 1'b1, 1'b0, waits);
        begin
          wait_debug_taken();
          apb_reset_pulse(4);
        end
      join
      hot = '{70, 71, 128 + 44};
      debug_op(OP_READ, 0, 1, 70, '0, 1'b1, 1'b0, waits, 1'b1);
      check_apb_registers();
      debug_write(70, rng.value(), 1'b1);
      debug_read(1, 0, 70, 1'b1);
      settle(20);
      expect_no_stall = 1'b0;
      debug_apb_reset_sweep();
    endtask

    task test_hold();
      int targets [$];
      set_frame(0, 96, 0, 0);
      for (int round = 0; round < 8; round++) begin
        traffic_off();
        burst_bank = round % 4;
        hold_targets.delete();
        for (int n = 0; n < 6; n++)
          hold_targets.push_back(4 * (10 + n + round) + (burst_bank + 1 + n % 3) % 4 + ((n % 2) ? 128 : 0));
        for (int n = 0; n < 6; n++)
          burst_pool.push_back(4 * (12 + 2 * n) + burst_bank + ((n % 2) ? 128 : 0));
        result_mode = RES_BURST;
        hold_breach = (round % 3) != 2;
        hold_mode   = 1'b1;
        wait_advance(20 + 3 * (round % 4));
        result_mode = RES_NONE;
        wait_advance(16);
        hold_mode = 1'b0;
        wait_cycles(12);
      end

      // short runs from debug reads
      traffic_off();
      burst_bank = 0;
      hold_targets = '{45, 46, 47, 128 + 45, 128 + 46, 128 + 47};
      result_mode = RES_NONE;
      hold_mode   = 1'b1;
      hold_breach = 1'b0;
      for (int n = 0; n < 4; n++)
        debug_read(n, 0, 46, 1'b1);
      hold_mode = 1'b0;
      settle(20);
      $display("hold: %0d reads presented in a cycle with req_stall high", rise_reads);
      if (rise_reads < 10)
        fail("bench: too few reads met a rising req_stall");
      overflow();
      for (int bank = 0; bank < 4; bank++)
        for (int shape = 0; shape < 4; shape++)
          overflow_exact(bank, (shape + bank) % 4);
    endtask

    // Results in held cycles into a full bank are lost and flag the bank in
    // every partition. The bench does not follow the occupancy through this
    // flood, so the registers are rewritten before they are read.
    task overflow();
      core_in_t seq [$];
      core_in_t s;
      traffic_off();
      burst_bank   = 1;
      hold_targets = '{44, 46, 47, 128 + 44, 128 + 46, 128 + 47};
      for (int n = 0; n < 6; n++)
        burst_pool.push_back(4 * (26 + n) + 1);
      result_mode = RES_BURST;
      hold_breach = 1'b1;
      flood       = 1'b1;
      hold_mode   = 1'b1;
      wait_cycles(40);
      result_mode = RES_NONE;
      hold_breach = 1'b0;
      wait_cycles(40);
      settle(10);
      regs.overflow = 32'h0022_2222;
      apb_idle(3);
      check_register(RF_OVERFLOW);
      check_register(RF_STATUS);
      for (int n = 0; n < 6; n++) begin
        s = with_result('0, n % 3, 4 * (26 + n) + 1, rng.value());
        seq.push_back(s);
      end
      for (int n = 0; n < 6; n++)
        seq.push_back('0);
      for (int n = 0; n < 12; n++) begin
        s = '0;
        for (int i = 0; i < 6; i++)
          s = with_read(s, i, 4 * (26 + (n + i) % 6) + 1);
        seq.push_back(s);
      end
      run_script(seq);
      debug_clear();
    endtask

    // A bank overflowed by one or two results in one cycle. From an empty
    // buffer, each cycle with a result on bus 0 for the bank gives the port
    // to that result, so the head never drains and the occupancy is exact.
    // Shape 0 fills eight entries and then sends three results (bus 2 is
    // lost), shape 1 fills nine (buses 1 and 2 are lost), shape 2 fills nine
    // and lets one drain before the three results (bus 2 is lost), and shape
    // 3 fills nine and sends results on buses 1 and 2 alone (bus 1 takes the
    // port, bus 2 is lost).
    task overflow_exact(int bank, int shape, bit clear_flags = 1'b1);
      core_in_t  s;
      bit [2:0]  lost;
      int        patterns [$];
      int        written [$];
      int        gone [$];
      int        row;
      core_in_t  seq [$];

      traffic_off();
      settle(12);
      case (shape)
        0: patterns = '{7, 7, 7, 7, 7};
        1: patterns = '{7, 7, 7, 7, 3, 7};
        2: patterns = '{7, 7, 7, 7, 3, 0, 7};
        default: patterns = '{7, 7, 7, 7, 3, 6};
      endcase
      row = 20;
      foreach (patterns[k]) begin
        s    = '0;
        lost = '0;
        if (k == patterns.size() - 1)
          lost = (shape == 1) ? 3'b110 : 3'b100;
        for (int b = 0; b < 3; b++)
          if (patterns[k][b]) begin
            s = with_result(s, b, bank_row(bank, row), rng.value());
            if (lost[b])
              gone.push_back(bank_row(bank, row));
            else
              written.push_back(bank_row(bank, row));
            row++;
          end
        force_cycle(s, lost);
      end
      wait_forced();
      settle(20);

      foreach (gone[n])
        seq.push_back(with_read_all('0, gone[n]));
      foreach (written[n])
        seq.push_back(with_read_all('0, written[n]));
      run_script(seq);
      regs.overflow = '0;
      for (int p = 0; p < 6; p++)
        regs.overflow[4 * p + bank] = 1'b1;
      check_register(RF_OVERFLOW);
      check_register(RF_STATUS);
      debug_read(shape, 0, gone[0], 1'b1);
      debug_read(shape + 1, 1, written[written.size() - 1], 1'b1);
      if (clear_flags)
        debug_clear();
    endtask

    task random_core(int cycles);
      int end_cycle;
      end_cycle = cycle + cycles;
      while (cycle < end_cycle) begin
        traffic_off();
        read_pct      = rng.range(30, 100);
        read_hot_pct  = rng.range(0, 80);
        read_wide_pct = rng.range(0, 30);
        result_mode   = rng.range(RES_NONE, RES_RANDOM);
        result_pct    = rng.range(30, 100);
        burst_bank    = rng.range(0, 3);
        pwrite_pct    = rng.range(0, 40);
        dst_pct       = rng.range(0, 100);
        cmd_pct       = rng.range(0, 30);
        cmd_set       = 16'(rng.next()) | (rng.chance(20) ? (1 << CMD_FRAME) : 0);
        cmd_set[CMD_FRAME] = rng.chance(25);
        collide_pr63  = rng.chance(50);
        for (int n = rng.range(2, 10); n > 0; n--)
          hot.push_back(rng.chance(50) ? 128 + rng.range(0, 127) : rng.range(0, 31 + model.sof));
        wait_cycles(rng.range(40, 160));
      end
      settle(20);
    endtask

    task random_apb();
      int        choice;
      int        waits;
      bit [31:0] rdata;
      bit        err;
      bit        aborted;
      int        resets;
      int        turns;
      resets = 0;
      turns  = 0;
      while (!random_done) begin
        choice = rng.range(0, 99);
        turns++;

        // The run is short, so seeds from 3 on take their two resets at
        // fixed turns when the draw has not picked them.
        if (seed >= 3 && resets < 2 && turns >= 4 + 5 * resets)
          choice = 90;
        if (choice < 30)
          check_apb_registers();
        else if (choice < 40)
          apb_write(RF_DEBUG_WDATA0 + 4 * rng.range(0, 2), 32'(rng.next()));
        else if (choice < 60)
          debug_read(rng.range(0, 5), rng.range(0, 2), rng.range(0, 255), 1'b0);
        else if (choice < 75)
          debug_write(rng.range(0, 255), rng.value(), 1'b0);
        else if (choice < 80)
          debug_clear();
        else if (choice < 85) begin
          apb_transfer(1'b1, RF_DEBUG_CTRL, ctrl_word(3, 0, 0, 0), 1'b0, rdata, err, waits, aborted);
          regs.refused();
          if (!err || waits != 0)
            fail("debug operation 3 without pslverr");
        end else if (choice < 90) begin
          apb_transfer(rng.range(0, 1), 12'h040 + 4 * rng.range(0, 900), '0, 1'b0, rdata, err, waits, aborted);
          if (!err || rdata != 0)
            fail("unmapped address without pslverr");
        end else if (seed >= 3 && resets < 2 && choice < 93) begin
          resets++;
          if (resets == 1) begin
            core_reset(rng.range(5, 30));
            wait_clear();
          end else begin
            apb_reset_pulse(rng.range(1, 4));
            apb_transfer(1'b0, RF_STATUS, '0, 1'b1, rdata, err, waits, aborted);
            if (err || rdata[3:0] != 4'(regs.status()))
              fail($sformatf("first status read after the APB reset: %h, expected %h, pslverr %b",
                             rdata, regs.status(), err));
          end
        end else
          apb_idle(rng.range(1, 20));
      end
    endtask

    task test_random();
      int frame_sof;
      frame_sof = rng.range(8, 96);
      set_frame(rng.range(0, 95), frame_sof, rng.range(0, frame_sof), 8 * rng.range(0, frame_sof / 8));
      random_done = 1'b0;
      fork
        begin
          random_core(1600);
          random_done = 1'b1;
        end
        random_apb();
      join
      settle(20);
    endtask

    // ========================================================================
    // Run
    // ========================================================================

    task run();
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      model = new();
      regs  = new();
      rng   = new(64'(seed) * 64'd1000003 + 64'(test_name.len()));
      traffic_off();

      // both resets from the start
      apb_idle(5);
      apb_presetn = 1'b1;
      wait_cycles(12);
      #(period_ns * 0.2);
      rst_n = 1'b1;
      wait_clear();
      if (test_name == "debug" || test_name == "apb_reset" || test_name == "random")
        check_apb_registers();

      prefill();
      ordering_rules();
      debug_rules();

      case (test_name)
        "workload":   test_workload();
        "conflict":   test_conflict();
        "forward":    test_forward();
        "remap":      test_remap();
        "loop":       test_loop();
        "debug":      test_debug();
        "core_reset": test_core_reset();
        "read_reset": debug_read_reset_sweep();
        "apb_reset":  test_apb_reset();
        "hold":       test_hold();
        "random":     test_random();
        default:      fail($sformatf("unknown test %s", test_name));
      endcase

      settle(20);
      check_register(RF_OVERFLOW);
      check_register(RF_STATUS);
      finish_run();
    endtask

  endclass

endpackage

// ============================================================================
// Bench top
// ============================================================================

module rf_tb;

  import rf_bench_pkg::*;

  import rf_model_pkg::*;

  real         period_ns = 1.176;
  rf_tb_pins   pins ();
  rf_bench     bench;

  bit          rst_n = 1'b0;
  bit          apb_presetn = 1'b0;
  core_in_t    core_in = '0;
  bit          apb_psel = 1'b0;
  bit          apb_penable = 1'b0;
  bit          apb_pwrite = 1'b0;
  bit [11:0]   apb_paddr = '0;
  bit [31:0]   apb_pwdata = '0;

  rf_top dut (
    .clk              (pins.clk),
    .rst_n            (rst_n),
    .apb_pclk         (pins.apb_pclk),
    .apb_presetn      (apb_presetn),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (27'd0),
    .scan_out         (pins.scan_out),
    .req_valid        (core_in.req_valid),
    .req_file         (core_in.req_file),
    .req_reg          (core_in.req_reg),
    .req_dst_valid    (core_in.req_dst_valid),
    .req_dst_file     (core_in.req_dst_file),
    .req_dst_reg      (core_in.req_dst_reg),
    .req_pdst_valid   (core_in.req_pdst_valid),
    .req_pdst         (core_in.req_pdst),
    .req_stall        (pins.req_stall),
    .pred_value       (pins.pred_value),
    .res_valid        (core_in.res_valid),
    .res_index        (core_in.res_index),
    .res_data         (core_in.res_data),
    .res_pvalid       (core_in.res_pvalid),
    .res_pindex       (core_in.res_pindex),
    .res_pvalue       (core_in.res_pvalue),
    .opr_valid        (pins.opr_valid),
    .opr_data         (pins.opr_data),
    .opr_parity_error (pins.opr_parity_error),
    .opr_dst_valid    (pins.opr_dst_valid),
    .opr_dst          (pins.opr_dst),
    .opr_pdst_valid   (pins.opr_pdst_valid),
    .opr_pdst         (pins.opr_pdst),
    .br_valid         (core_in.br_valid),
    .br_cmd           (core_in.br_cmd),
    .br_qp            (core_in.br_qp),
    .br_data          (core_in.br_data),
    .br_lc            (pins.br_lc),
    .br_ec            (pins.br_ec),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (pins.apb_prdata),
    .apb_pready       (pins.apb_pready),
    .apb_pslverr      (pins.apb_pslverr)
  );

  // Inputs change and outputs are sampled at the falling edge of clk. The
  // APB clock runs at 10 ns with a phase of 3.301 ns, so none of its edges
  // meets an edge of clk.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      pins.clk = ~pins.clk;
    end
  end

  initial begin
    #3.301;
    forever begin
      pins.apb_pclk = 1'b1;
      #5.0;
      pins.apb_pclk = 1'b0;
      #5.0;
    end
  end

  // Core pins change at the falling edge of clk, APB pins 1.5 ns after
  // the rising edge of apb_pclk, after the bench has set them.
  always @(negedge pins.clk)
    if (bench != null) begin
      rst_n = bench.rst_n;
      if (!bench.finished)
        bench.core_cycle();
      core_in = bench.core_in;
    end

  always @(posedge pins.apb_pclk) begin
    #1.5;
    if (bench != null) begin
      apb_presetn = bench.apb_presetn;
      apb_psel    = bench.apb_psel;
      apb_penable = bench.apb_penable;
      apb_pwrite  = bench.apb_pwrite;
      apb_paddr   = bench.apb_paddr;
      apb_pwdata  = bench.apb_pwdata;
    end
  end

  always @(negedge pins.apb_pclk)
    if (bench != null)
      bench.apb_monitor();

  initial begin
    #30us;
    bench.fail("watchdog: run did not finish in 30 us");
    bench.finish_run();
  end

  initial begin
    bench = new(pins);
    bench.run();
  end

endmodule
