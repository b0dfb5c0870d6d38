// Gain unit. While the sweep runs we sum x = u^H pi one row at a time on a small
// serial Booth multiplier, two bits of u per cycle. The last row and the reciprocal
// use lane multiplier A, which is idle between the sweep and the scaling, so we hand
// it the last dot term, then two Newton steps from a table seed, and finally
// r = 1 / alpha for the scaling of pi into k.
module emip_gain #(
    parameter LANES = 1
) (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         kill,

    // Rows of the sweep
    input         capture_u,
    input         capture_upper,
    input         capture_slot,
    input  [31:0] u_word,
    input         row_done,
    input         row_odd,
    input         row_first,
    input         row_last,
    input  [63:0] pi,
    input  [63:0] pi_upper,
    input         hold,
    input  [3:0]  forget,

    // Multiplier A
    input  [53:0] a_sum,
    input  [53:0] a_carry,
    input  [41:0] q_window,
    output [63:0] x_operand,
    output [63:0] y_operand,
    output [53:0] dot_x
);

    // Tables
    // round(n / d) with halves rounded up is (2 n + d) / (2 d).
    function [30:0] seed_value;
        input integer index;
        reg [63:0] divisor;
        reg [63:0] quotient;
        begin
            divisor = 64'd129 + 64'd2 * index;
            quotient = ((64'd1 << 39) + divisor) / (64'd2 * divisor);
            seed_value = quotient[30:0];
        end
    endfunction

    function [30:0] lambda_value;
        input integer exponent;
        reg [63:0] divisor;
        reg [63:0] quotient;
        begin
            divisor = (64'd1 << exponent) + 64'd1;
            quotient = ((64'd1 << (31 + exponent)) + divisor) / (64'd2 * divisor);
            lambda_value = quotient[30:0];
        end
    endfunction

    wire [30:0] seed_table [0:63];
    wire [30:0] lambda_table [0:15];

    genvar entry;

    generate
        for (entry = 0; entry < 64; entry = entry + 1) begin : seed_entry
            assign seed_table[entry] = seed_value(entry);
        end
        for (entry = 0; entry < 16; entry = entry + 1) begin : lambda_entry
            assign lambda_table[entry] = lambda_value(entry);
        end
    endgenerate

    // Cycles after the hand-over of the last row, in step with the sequencer's
    // tokens for multiplier A
    localparam PHASE_DOT_SUM = 5'd2;
    localparam PHASE_ALPHA = 5'd3;
    localparam PHASE_NORMALIZE = 5'd4;
    localparam PHASE_FIRST_P = 5'd5;
    localparam PHASE_FIRST_Y = 5'd8;
    localparam PHASE_SECOND_P = 5'd11;
    localparam PHASE_SECOND_Y = 5'd14;
    localparam PHASE_RECIPROCAL = 5'd17;

    wire        u_clk;
    wire        dot_clk;
    wire        reciprocal_clk;
    reg  [31:0] u_slot_q [0:3];
    reg         serial_q;
    reg  [4:0]  digit_q;
    reg         slot_q;
    reg         last_q;
    reg  [53:0] multiplicand_q;
    reg  [16:0] multiplier_q;
    reg  [53:0] x_q;
    reg         reciprocal_q;
    reg  [4:0]  phase_q;
    reg  [30:0] lambda_q;
    reg  [39:0] alpha_q;
    reg  [39:0] normal_q;
    reg  [30:0] seed_q;
    reg  [3:0]  shift_q;
    reg  [31:0] y_q;
    reg         first_p_q;
    reg         second_p_q;
    reg         newton_y_q;
    reg         reciprocal_out_q;
    reg  [3:0]  lead;
    reg  [63:0] x_select;
    reg  [63:0] y_select;

    // u of the last two rows of each lane, slot {lane, parity}
    wire [1:0] capture_index = {capture_upper, capture_slot};

    emip_clock_gate u_u_gate (
        .clk        (clk),
        .enable     (capture_u || capture_upper),
        .test_enable(scan_en),
        .gclk       (u_clk)
    );

    always @(posedge u_clk) begin
        u_slot_q[capture_index] <= u_word;
    end

    // Serial dot product
    // Each row takes 16 cycles, eight radix-4 digits of u.re and then of u.im, and
    // with two lanes the row of lane 1 follows at once. The last row goes to
    // multiplier A instead, after the serial work on the row before it.
    localparam [4:0] DIGITS_LAST = (LANES > 1) ? 5'd31 : 5'd15;
    wire            serial_start = row_done && (LANES > 1 || !row_last);
    wire            serial_last = serial_q && (digit_q == DIGITS_LAST || (last_q && digit_q == 5'd15));
    wire            reciprocal_start = (LANES > 1) ? (serial_last && last_q) : (row_done && row_last);
    wire            dot_add = reciprocal_q && phase_q == PHASE_DOT_SUM;
    wire            switch_part = serial_q && digit_q[2:0] == 3'd7 && !serial_last;
    wire [4:0]      next_digit = digit_q + 5'd1;
    wire            next_upper = next_digit[4];
    wire            next_im = next_digit[3];
    wire [1:0]      next_slot = {next_upper, slot_q};
    wire [31:0]     next_u = u_slot_q[next_slot];
    wire [63:0]     next_pi = next_upper ? pi_upper : pi;
    wire [31:0]     start_u = u_slot_q[{1'b0, row_odd}];

    emip_clock_gate u_dot_gate (
        .clk        (clk),
        .enable     (serial_start || serial_q || dot_add || kill),
        .test_enable(scan_en),
        .gclk       (dot_clk)
    );

    always @(posedge dot_clk or negedge rst_n) begin
        if (!rst_n) begin
            serial_q <= 1'b0;
            digit_q <= 5'd0;
            last_q <= 1'b0;
        end else if (kill) begin
            serial_q <= 1'b0;
        end else if (serial_start) begin
            serial_q <= 1'b1;
            digit_q <= 5'd0;
            last_q <= row_last;
        end else if (serial_q) begin
            serial_q <= !serial_last;
            digit_q <= digit_q + 5'd1;
        end
    end

    wire [2:0]  bits = multiplier_q[2:0];
    wire        one = bits[1] ^ bits[0];
    wire        two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    wire [53:0] chosen = ({54{one}} & multiplicand_q) | ({54{two}} & {multiplicand_q[52:0], 1'b0});
    wire [53:0] serial_sum = x_q + (chosen ^ {54{bits[2]}}) + {53'd0, bits[2]};

    // Multiplier A adds x to the last dot term, and returns the sum in carry-save form.
    wire [53:0] dot_sum;

    emip_prefix_adder #(.WIDTH(54)) u_dot_adder (
        .a       (a_sum),
        .b       (a_carry),
        .carry_in(1'b0),
        .sum     (dot_sum)
    );

    // The serial sums are over before the last dot term arrives, and we test dot_add first
    // to keep the late carry-save sum at the front of the select.
    always @(posedge dot_clk) begin
        if (dot_add)
            x_q <= dot_sum;
        else if (serial_q)
            x_q <= serial_sum;
        else if (serial_start && row_first)
            x_q <= 54'd0;
        if (serial_start) begin
            slot_q <= row_odd;
            multiplicand_q <= {{22{pi[31]}}, pi[31:0]};
            multiplier_q <= {start_u[15:0], 1'b0};
        end else if (switch_part) begin
            multiplicand_q <= next_im ? {{22{next_pi[63]}}, next_pi[63:32]} : {{22{next_pi[31]}}, next_pi[31:0]};
            multiplier_q <= {next_im ? next_u[31:16] : next_u[15:0], 1'b0};
        end else if (serial_q) begin
            multiplicand_q <= {multiplicand_q[51:0], 2'b00};
            multiplier_q <= {2'b00, multiplier_q[16:2]};
        end
    end

    // Reciprocal sequence
    emip_clock_gate u_reciprocal_gate (
        .clk        (clk),
        .enable     (reciprocal_start || reciprocal_q || kill),
        .test_enable(scan_en),
        .gclk       (reciprocal_clk)
    );

    always @(posedge reciprocal_clk or negedge rst_n) begin
        if (!rst_n) begin
            reciprocal_q <= 1'b0;
            phase_q <= 5'd0;
        end else if (kill) begin
            reciprocal_q <= 1'b0;
        end else if (reciprocal_start) begin
            reciprocal_q <= 1'b1;
            phase_q <= 5'd1;
        end else if (reciprocal_q) begin
            reciprocal_q <= phase_q != PHASE_RECIPROCAL;
            phase_q <= phase_q + 5'd1;
        end
    end

    // Operand phases, registered a cycle ahead so that the operand selects leave flops
    wire       phase_running = !kill && (reciprocal_start || (reciprocal_q && phase_q != PHASE_RECIPROCAL));
    wire [4:0] phase_next = reciprocal_start ? 5'd1 : phase_q + 5'd1;

    always @(posedge reciprocal_clk or negedge rst_n) begin
        if (!rst_n) begin
            first_p_q <= 1'b0;
            second_p_q <= 1'b0;
            newton_y_q <= 1'b0;
            reciprocal_out_q <= 1'b0;
        end else begin
            first_p_q <= phase_running && phase_next == PHASE_FIRST_P;
            second_p_q <= phase_running && phase_next == PHASE_SECOND_P;
            newton_y_q <= phase_running && (phase_next == PHASE_FIRST_Y || phase_next == PHASE_SECOND_Y);
            reciprocal_out_q <= phase_running && phase_next == PHASE_RECIPROCAL;
        end
    end

    // Alpha
    // The alpha register takes the final x, so its load strobe and the sign of x are
    // what revision B needs for the sticky negative-x flag.
    // lambda is taken a phase early, when the hold flag of the sweep is final.
    (* keep *) wire rb_dot_strobe = reciprocal_q && phase_q == PHASE_ALPHA;
    (* keep *) wire rb_dot_sign = x_q[53];
    wire [44:0] x_scaled = rb_dot_sign ? 45'd0 : x_q[53:9];
    wire [45:0] alpha_sum;

    emip_prefix_adder #(.WIDTH(46)) u_alpha_adder (
        .a       ({1'b0, x_scaled}),
        .b       ({15'd0, lambda_q}),
        .carry_in(1'b0),
        .sum     (alpha_sum)
    );

    always @(posedge reciprocal_clk) begin
        if (dot_add)
            lambda_q <= hold ? 31'h40000000 : lambda_table[forget];
        if (rb_dot_strobe)
            alpha_q <= (|alpha_sum[45:40]) ? {40{1'b1}} : alpha_sum[39:0];
    end

    // Normalization
    // alpha is at least 2^29, so its leading one is among bits 39 to 29.
    always @(*) begin
        casez (alpha_q[39:30])
            10'b1?????????: lead = 4'd0;
            10'b01????????: lead = 4'd1;
            10'b001???????: lead = 4'd2;
            10'b0001??????: lead = 4'd3;
            10'b00001?????: lead = 4'd4;
            10'b000001????: lead = 4'd5;
            10'b0000001???: lead = 4'd6;
            10'b00000001??: lead = 4'd7;
            10'b000000001?: lead = 4'd8;
            10'b0000000001: lead = 4'd9;
            default:        lead = 4'd10;
        endcase
    end

    // The seed is looked up here, from the normalized alpha before it is registered.
    wire [39:0] normal_next = alpha_q << lead;

    always @(posedge reciprocal_clk) begin
        if (reciprocal_q && phase_q == PHASE_NORMALIZE) begin
            normal_q <= normal_next;
            seed_q <= seed_table[normal_next[38:33]];
            shift_q <= 4'd10 - lead;
        end
    end

    // Newton steps on multiplier A
    // The mantissa m has bit 31 set, which a signed operand cannot hold. We pass
    // m - 2^31 and the lane adds y 2^31 as its constant row. The lane returns bits 63
    // to 22 of each product, where p = q >> 32 and the new y = q >> 30. We form 2^31 - p
    // as -p with bit 31 flipped, because the increment is shallower than a subtraction.
    wire [31:0] last_u = u_slot_q[{LANES > 1, 1'b1}];
    wire [31:0] p_word = q_window[41:10];
    wire [31:0] y_word = q_window[39:8];
    wire [31:0] p_negated;

    emip_prefix_adder #(.WIDTH(32)) u_negate (
        .a       (~p_word),
        .b       (32'd0),
        .carry_in(1'b1),
        .sum     (p_negated)
    );

    wire [31:0] complement = {~p_negated[31], p_negated[30:0]};
    wire [31:0] y_shifted = y_word >> shift_q;
    wire [31:0] r = y_shifted[31] ? 32'h7FFFFFFF : y_shifted;

    always @(posedge reciprocal_clk) begin
        if (reciprocal_q && phase_q == PHASE_FIRST_P)
            y_q <= {1'b0, seed_q};
        else if (reciprocal_q && phase_q == PHASE_SECOND_P)
            y_q <= y_word;
    end

    // Operand selects, one-hot
    wire        mantissa_phase = first_p_q || second_p_q;
    wire        dot_phase = !(mantissa_phase || newton_y_q);
    wire [63:0] last_pi = (LANES > 1) ? pi_upper : pi;
    wire [63:0] last_u_extended = {{16{last_u[31]}}, last_u[31:16], {16{last_u[15]}}, last_u[15:0]};
    wire        last_u_phase = !(mantissa_phase || newton_y_q || reciprocal_out_q);

    always @(*) begin
        x_select = ({64{dot_phase}} & last_pi)
                 | ({64{mantissa_phase}} & {33'd0, normal_q[38:8]})
                 | ({64{newton_y_q}} & {32'd0, y_q});
        y_select = ({64{last_u_phase}} & last_u_extended)
                 | ({64{first_p_q}} & {33'd0, seed_q})
                 | ({64{second_p_q}} & {32'd0, y_word})
                 | ({64{newton_y_q}} & {32'd0, complement})
                 | ({64{reciprocal_out_q}} & {32'd0, r});
    end

    assign x_operand = x_select;
    assign y_operand = y_select;
    assign dot_x = x_q;

endmodule
