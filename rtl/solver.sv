// Float21 solver: a small microcoded engine that runs one phase program at a time
// (iteration step, evaluation amplitudes or residual) as the products of that phase arrive.
// One operation issues per cycle, in program order, to the adder, multiplier or reciprocal;
// a scoreboard holds an operation until its operands are written or can be bypassed, and all
// results share one register-file write port whose cycles are reserved at issue.
// A product of the next phase waits in a two-entry queue until the running program ends.
module solver
  import arith_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        prod_valid,
  input  logic [12:0] prod_tag,
  input  logic [20:0] prod_re,
  input  logic [20:0] prod_im,
  output logic        step_valid,
  output logic        step_ctx,
  output logic        step_flagged,
  output logic [20:0] step_du0,
  output logic [20:0] step_du1,
  output logic [20:0] step_du2,
  output logic        amp_out_valid,
  output logic        amp_out_ctx,
  output logic        amp_out_flagged,
  output logic [20:0] amp_out_s0re,
  output logic [20:0] amp_out_s0im,
  output logic [20:0] amp_out_s1re,
  output logic [20:0] amp_out_s1im,
  output logic [20:0] amp_out_s2re,
  output logic [20:0] amp_out_s2im,
  output logic        resid_valid,
  output logic        resid_ctx,
  output logic [20:0] resid_value
);

  import aoa_pkg::*;

  // opcodes
  localparam logic [2:0] OP_ADD = 3'd0;
  localparam logic [2:0] OP_MUL = 3'd1;
  localparam logic [2:0] OP_RECIP = 3'd2;
  localparam logic [2:0] OP_RECEIVE_RE = 3'd3;
  localparam logic [2:0] OP_RECEIVE_IM = 3'd4;
  localparam logic [2:0] OP_FLAG = 3'd5;
  localparam logic [2:0] OP_END = 3'd6;
  localparam logic [2:0] OP_NOP = 3'd7;

  // register addresses
  localparam int REGISTERS = 64;
  localparam int OUTPUTS = 6;
  localparam logic [6:0] REG_OUTPUT = 7'd64;
  localparam logic [6:0] REG_SCALE = 7'd126;
  localparam logic [6:0] REG_ZERO = 7'd127;
  localparam logic [20:0] PIVOT_SCALE = 21'h077000;

  // write sources
  localparam logic [1:0] FROM_ADD = 2'd0;
  localparam logic [1:0] FROM_MUL = 2'd1;
  localparam logic [1:0] FROM_RECIP = 2'd2;

  localparam int SLOTS = 10;

  logic gated_clk;
  logic engine_busy;
  logic queue_busy;
  logic outputs_pulsing;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (rst | prod_valid | engine_busy | queue_busy | outputs_pulsing),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // product queue
  logic [1:0]  queue_count;
  logic [54:0] queue_entry [2];
  logic        head_available;
  logic [54:0] head;
  logic        pop;
  logic        pop_queue;
  logic        push;

  assign head_available = (queue_count != 2'd0) | prod_valid;
  assign head = (queue_count != 2'd0) ? queue_entry[0] : {prod_tag, prod_re, prod_im};
  assign pop_queue = pop & (queue_count != 2'd0);
  assign push = prod_valid & ~(pop & (queue_count == 2'd0));
  assign queue_busy = queue_count != 2'd0;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      queue_count <= 2'd0;
    end else begin
      case ({push, pop_queue})
        2'b10: queue_count <= queue_count + 2'd1;
        2'b01: queue_count <= queue_count - 2'd1;
        default: queue_count <= queue_count;
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pop_queue && push && queue_count == 2'd2) begin
      queue_entry[0] <= queue_entry[1];
      queue_entry[1] <= {prod_tag, prod_re, prod_im};
    end else if (pop_queue && push) begin
      queue_entry[0] <= {prod_tag, prod_re, prod_im};
    end else if (pop_queue) begin
      queue_entry[0] <= queue_entry[1];
    end else if (push) begin
      queue_entry[queue_count[0]] <= {prod_tag, prod_re, prod_im};
    end
  end

  queue_no_overflow: assert property (@(posedge gated_clk) disable iff (rst) !(push && !pop_queue && queue_count == 2'd2));

  // program sequencing
  logic        active;
  logic        starting;
  logic [9:0]  pc;
  logic [23:0] instruction;
  logic [26:0] fetched;
  logic [26:0] program_word;
  logic [9:0]  start_address;
  logic        issue;
  logic        context_id;
  logic [1:0]  phase;

  solver_program u_program (
    .phase        (head[53:52]),
    .order        (head[51:50]),
    .start_address(start_address),
    .address      (pc),
    .word         (program_word)
  );

  assign starting = ~active & head_available;

  logic        flag_result;
  logic [6:0]  dst;
  logic        negate_a;
  logic [6:0]  src_a;
  logic        negate_b;
  logic [6:0]  src_b;

  assign flag_result = instruction[23];
  assign dst = instruction[22:16];
  assign negate_a = instruction[15];
  assign src_a = instruction[14:8];
  assign negate_b = instruction[7];
  assign src_b = instruction[6:0];

  // The word after the instruction waits in the fetch register, and pc addresses the one after that.
  // A program starts with two NOPs, the first of which fills the fetch register.
  logic       priming;
  logic       loading;
  logic [7:0] op_is;

  assign loading = issue & ~op_is[OP_END] & ~priming;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      active <= 1'b0;
      priming <= 1'b0;
      pc <= 10'd0;
      instruction <= 24'd0;
      op_is <= 8'(1) << OP_NOP;
      context_id <= 1'b0;
      phase <= 2'd0;
    end else if (starting) begin
      active <= 1'b1;
      priming <= 1'b1;
      pc <= start_address;
      instruction <= 24'd0;
      op_is <= 8'(1) << OP_NOP;
      context_id <= head[54];
      phase <= head[53:52];
    end else if (issue) begin
      priming <= 1'b0;
      pc <= pc + 10'd1;
      if (loading) begin
        instruction <= fetched[23:0];
        op_is <= 8'(1) << fetched[26:24];
      end else begin
        instruction <= 24'd0;
        op_is <= 8'(1) << OP_NOP;
      end
      if (op_is[OP_END]) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      fetched <= program_word;
    end
  end

  // write-port reservations: slot p holds the write at the end of the cycle p from now
  logic [SLOTS-1:0] slot_valid;
  logic [6:0]       slot_dst [SLOTS];
  logic [1:0]       slot_source [SLOTS];
  logic [SLOTS-1:0] slot_flag;
  logic             slot_stale;

  // scoreboard and register file
  logic [REGISTERS-1:0] ready_bits;
  logic [REGISTERS-1:0][20:0] registers_n;
  logic [20:0]          outputs [OUTPUTS];

  logic [20:0] add_result;
  logic [20:0] mul_result;
  logic [20:0] mul_delayed;
  logic [20:0] recip_result;
  logic        recip_busy;
  logic        recip_done;

  // write port
  logic        write_enable;
  logic [6:0]  write_address;
  logic [20:0] write_data;
  logic        write_flag;

  always_comb begin
    write_enable = 1'b0;
    write_address = slot_dst[0];
    write_data = add_result;
    write_flag = 1'b0;
    if (slot_valid[0]) begin
      write_enable = ~slot_stale;
      write_flag = slot_flag[0];
      case (slot_source[0])
        FROM_MUL: write_data = mul_delayed;
        FROM_RECIP: write_data = recip_result;
        default: write_data = add_result;
      endcase
    end else if (active && (op_is[OP_RECEIVE_RE] || op_is[OP_RECEIVE_IM]) && head_available) begin
      write_enable = 1'b1;
      write_address = dst;
      write_data = op_is[OP_RECEIVE_RE] ? head[41:21] : head[20:0];
    end
  end

  // status of each source: ready, the one-hot selects of the adder, delayed product, reciprocal,
  // product, last write and operand register, and whether the last write went to the source
  logic [7:0]  status_a;
  logic [7:0]  status_b;
  logic        ready_a;
  logic        ready_b;

  assign ready_a = status_a[7];
  assign ready_b = status_b[7];

  // Operand registers hold the register file entry of each source, read as the instruction is
  // loaded. A later write to the source is kept in last_write for a cycle and then taken over,
  // so that issue sees only registers behind its operand select.
  logic [20:0] operand_a;
  logic [20:0] operand_b;
  logic [20:0] last_write;

  function automatic logic [20:0] read_register(input logic [6:0] address);
    if (address == REG_SCALE) begin
      return PIVOT_SCALE;
    end
    if (address[6]) begin
      return 21'd0;
    end
    return ~registers_n[address[5:0]];
  endfunction

  always_ff @(posedge gated_clk) begin
    if (write_enable) begin
      last_write <= write_data;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (loading) begin
      operand_a <= read_register(fetched[14:8]);
      operand_b <= read_register(fetched[6:0]);
    end else begin
      operand_a <= status_a[0] ? last_write : operand_a;
      operand_b <= status_b[0] ? last_write : operand_b;
    end
  end

  // operand read with bypass from the write port and the multiplier output
  function automatic logic [20:0] select_value(input logic [7:0] status, input logic [20:0] sum,
                                               input logic [20:0] delayed_product, input logic [20:0] reciprocal,
                                               input logic [20:0] product, input logic [20:0] written,
                                               input logic [20:0] operand, input logic negate);
    logic [20:0] value;
    value = ({21{status[6]}} & sum) | ({21{status[5]}} & delayed_product) | ({21{status[4]}} & reciprocal)
            | ({21{status[3]}} & product) | ({21{status[2]}} & written) | ({21{status[1]}} & operand);
    return {value[20] ^ negate, value[19:0]};
  endfunction

  logic [20:0] value_a;
  logic [20:0] value_b;

  assign value_a = select_value(status_a, add_result, mul_delayed, recip_result, mul_result, last_write, operand_a, negate_a);
  assign value_b = select_value(status_b, add_result, mul_delayed, recip_result, mul_result, last_write, operand_b, negate_b);

  // issue
  logic flag_pending;
  logic after_issue_idle;

  assign after_issue_idle = (slot_valid[SLOTS-1:1] == '0) & ~flag_pending & ~recip_busy;

  always_comb begin
    issue = active & ((op_is[OP_ADD] & ready_a & ready_b & ~slot_valid[3])
                      | (op_is[OP_MUL] & ready_a & ready_b & ~slot_valid[3])
                      | (op_is[OP_RECIP] & ready_a & ~recip_busy & ~slot_valid[9])
                      | (op_is[OP_RECEIVE_RE] & head_available & ~slot_valid[0])
                      | (op_is[OP_RECEIVE_IM] & head_available & ~slot_valid[0])
                      | (op_is[OP_FLAG] & ready_a & ready_b)
                      | (op_is[OP_END] & after_issue_idle)
                      | op_is[OP_NOP]);
  end

  assign pop = issue & op_is[OP_RECEIVE_IM];

  logic issue_add;
  logic issue_mul;
  logic issue_recip;
  logic issue_flag;
  logic issue_end;
  logic writes_register;

  assign issue_add = issue & op_is[OP_ADD];
  assign issue_mul = issue & op_is[OP_MUL];
  assign issue_recip = issue & op_is[OP_RECIP];
  assign issue_flag = issue & op_is[OP_FLAG];
  assign issue_end = issue & op_is[OP_END];
  assign writes_register = issue_add | issue_mul | issue_recip;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else begin
      for (int p = 0; p < SLOTS - 1; p++) begin
        slot_valid[p] <= slot_valid[p + 1];
        slot_dst[p] <= slot_dst[p + 1];
        slot_source[p] <= slot_source[p + 1];
        slot_flag[p] <= slot_flag[p + 1];
      end
      slot_valid[SLOTS - 1] <= 1'b0;
      slot_dst[SLOTS - 1] <= 7'd0;
      slot_source[SLOTS - 1] <= FROM_ADD;
      slot_flag[SLOTS - 1] <= 1'b0;
      if (issue_add || issue_mul) begin
        slot_valid[2] <= 1'b1;
        slot_dst[2] <= dst;
        slot_source[2] <= issue_mul ? FROM_MUL : FROM_ADD;
        slot_flag[2] <= flag_result;
      end
      if (issue_recip) begin
        slot_valid[8] <= 1'b1;
        slot_dst[8] <= dst;
        slot_source[8] <= FROM_RECIP;
        slot_flag[8] <= 1'b0;
      end
    end
  end

  // A product read through the multiplier bypass by the op that takes over its register is
  // still one cycle from its write, so that write is dropped instead of marking the register ready.
  logic                 stale_next;
  logic [REGISTERS-1:0] ready_next;

  always_comb begin
    stale_next = writes_register & slot_valid[1] & (slot_dst[1] == dst);
    for (int r = 0; r < REGISTERS; r++) begin
      if (writes_register && dst == 7'(r)) begin
        ready_next[r] = 1'b0;
      end else if (write_enable && write_address == 7'(r)) begin
        ready_next[r] = 1'b1;
      end else begin
        ready_next[r] = ready_bits[r];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      slot_stale <= 1'b0;
      ready_bits <= '0;
    end else begin
      slot_stale <= stale_next;
      ready_bits <= ready_next;
    end
  end

  // The readiness and bypasses of each source are worked out a cycle ahead from the slots that
  // will reach the write port and the multiplier output, so that issue and the operands start at registers.
  function automatic logic [7:0] operand_status(input logic [6:0] address);
    logic write_bypass;
    logic product_bypass;
    logic written;
    logic marked_ready;
    write_bypass = !address[6] && slot_valid[1] && !stale_next && slot_dst[1] == address;
    product_bypass = !address[6] && slot_valid[2] && slot_source[2] == FROM_MUL && slot_dst[2] == address;
    written = write_enable && !write_address[6] && write_address == address;
    marked_ready = ready_bits[address[5:0]];
    if (writes_register && dst == address) begin
      marked_ready = 1'b0;
    end else if (write_enable && write_address == address) begin
      marked_ready = 1'b1;
    end
    return {address[6] | write_bypass | product_bypass | marked_ready,
            write_bypass && slot_source[1] != FROM_MUL && slot_source[1] != FROM_RECIP,
            write_bypass && slot_source[1] == FROM_MUL,
            write_bypass && slot_source[1] == FROM_RECIP,
            product_bypass,
            written && !write_bypass && !product_bypass,
            !written && !write_bypass && !product_bypass,
            written};
  endfunction

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      status_a <= 8'd0;
      status_b <= 8'd0;
    end else if (loading) begin
      status_a <= operand_status(fetched[14:8]);
      status_b <= operand_status(fetched[6:0]);
    end else begin
      status_a <= operand_status(src_a);
      status_b <= operand_status(src_b);
    end
  end

  // Each register has a gate of its own, which opens only for its writes. The registers hold the complement
  // of their value, because the flip-flops give only the inverted output and every reader wants the true one.
  for (genvar r = 0; r < REGISTERS; r++) begin : g_register
    logic register_clk;

    clock_gate u_register_gate (
      .clk        (gated_clk),
      .enable     (write_enable & ~write_address[6] & (write_address[5:0] == 6'(r))),
      .test_enable(scan_en),
      .gated_clk  (register_clk)
    );

    always_ff @(posedge register_clk) begin
      registers_n[r] <= ~write_data;
    end
  end

  // functional units
  float_add u_add (
    .clk     (gated_clk),
    .in_valid(issue_add),
    .in_a    (value_a),
    .in_b    (value_b),
    .out_sum (add_result)
  );

  float_mul u_mul (
    .clk        (gated_clk),
    .in_valid   (issue_mul),
    .in_a       (value_a),
    .in_b       (value_b),
    .out_product(mul_result)
  );

  always_ff @(posedge gated_clk) begin
    if (slot_valid[1] && slot_source[1] == FROM_MUL) begin
      mul_delayed <= mul_result;
    end
  end

  float_recip u_recip (
    .clk           (gated_clk),
    .rst           (rst),
    .in_valid      (issue_recip),
    .in_a          (value_a),
    .busy          (recip_busy),
    .out_valid     (recip_done),
    .out_reciprocal(recip_result)
  );

  // flags: pivot compares and results at or below zero
  logic        flag;
  logic [20:0] compare_a;
  logic [20:0] compare_b;
  logic        compare_hit;
  logic        write_hit;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      flag_pending <= 1'b0;
    end else begin
      flag_pending <= issue_flag;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue_flag) begin
      compare_a <= value_a;
      compare_b <= value_b;
    end
  end

  // compare by sign and magnitude, with both zeros equal
  logic        zero_a;
  logic        zero_b;
  logic        negative_a;
  logic        negative_b;
  logic [64:0] magnitude_b_minus_a;
  logic [64:0] magnitude_a_minus_b;
  logic        at_or_below;

  always_comb begin
    zero_a = compare_a[19:12] == 8'd0;
    zero_b = compare_b[19:12] == 8'd0;
    negative_a = compare_a[20] & ~zero_a;
    negative_b = compare_b[20] & ~zero_b;
    magnitude_b_minus_a = fast_sum(64'(zero_b ? 20'd0 : compare_b[19:0]), 64'({zero_a ? 20'hFFFFF : ~compare_a[19:0]}), 1'b1);
    magnitude_a_minus_b = fast_sum(64'(zero_a ? 20'd0 : compare_a[19:0]), 64'({zero_b ? 20'hFFFFF : ~compare_b[19:0]}), 1'b1);
    if (negative_a != negative_b) begin
      at_or_below = negative_a;
    end else if (negative_a) begin
      at_or_below = magnitude_a_minus_b[20];
    end else begin
      at_or_below = magnitude_b_minus_a[20];
    end
  end

  assign compare_hit = flag_pending & at_or_below;
  assign write_hit = write_enable & write_flag & ((write_data[19:12] == 8'd0) | write_data[20]);

  always_ff @(posedge gated_clk) begin
    if (rst || starting) begin
      flag <= 1'b0;
    end else if (compare_hit || write_hit) begin
      flag <= 1'b1;
    end
  end

  // output registers
  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < OUTPUTS; k++) begin
      if (rst || starting) begin
        outputs[k] <= 21'd0;
      end else if (write_enable && write_address == REG_OUTPUT + 7'(k)) begin
        outputs[k] <= write_data;
      end
    end
  end

  // results
  logic finished_flag;

  // END waits for the last compare, so its hit is already in the flag.
  assign finished_flag = flag | write_hit;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      step_valid <= 1'b0;
      amp_out_valid <= 1'b0;
      resid_valid <= 1'b0;
    end else begin
      step_valid <= issue_end & (phase == PHASE_ITER);
      amp_out_valid <= issue_end & (phase == PHASE_EVAL);
      resid_valid <= issue_end & (phase == PHASE_RESID);
    end
  end

  logic result_flagged;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      result_flagged <= 1'b0;
      step_ctx <= 1'b0;
    end else if (issue_end) begin
      result_flagged <= finished_flag;
      step_ctx <= context_id;
    end
  end

  assign outputs_pulsing = step_valid | amp_out_valid | resid_valid;
  assign engine_busy = active;

  // flagged results read as zero
  logic [20:0] shown [OUTPUTS];

  always_comb begin
    for (int k = 0; k < OUTPUTS; k++) begin
      shown[k] = result_flagged ? 21'd0 : outputs[k];
    end
  end

  assign step_flagged = result_flagged;
  assign step_du0 = shown[0];
  assign step_du1 = shown[1];
  assign step_du2 = shown[2];
  assign amp_out_ctx = step_ctx;
  assign amp_out_flagged = result_flagged;
  assign amp_out_s0re = shown[0];
  assign amp_out_s0im = shown[1];
  assign amp_out_s1re = shown[2];
  assign amp_out_s1im = shown[3];
  assign amp_out_s2re = shown[4];
  assign amp_out_s2im = shown[5];
  assign resid_ctx = step_ctx;
  assign resid_value = outputs[0];

endmodule
