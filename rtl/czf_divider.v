// ============================================================================
// czf_divider.v : sequential numerator and rounded quotient unit
// ============================================================================

module czf_divider #(
    parameter BASE = 14
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [2:0]  op,
    input  wire        digit_one,
    input  wire        digit_two,
    input  wire        digit_neg,
    input  wire [33:0] multiplicand,
    input  wire [33:0] divisor,

    output wire [53:0] accumulator,
    output wire [15:0] quotient,
    output wire        overflow
);

    // Multiply steps add the Booth multiple at bit BASE and leave the
    // numerator times 2^BASE, which is twice the dividend. The division
    // keeps the signed remainder in bits 53:18 and shifts quotient bits
    // into 17:0, giving floor(2 N / D) as an 18-bit signed number.
    localparam OP_FIRST = 3'd1;
    localparam OP_MAC   = 3'd2;
    localparam OP_ADD   = 3'd3;
    localparam OP_DIV   = 3'd5;

    localparam WIDTH = 54;
    localparam SPAN  = WIDTH - BASE;
    localparam GAP   = 18 - BASE;

    reg  [WIDTH-1:0] acc;
    reg              negative;
    reg              subtract;

    // bits below BASE are zero while multiplying
    wire [SPAN-1:0]  acc_x2 = acc[WIDTH-2:BASE-1];
    wire [SPAN-1:0]  acc_x4 = {acc[WIDTH-3:BASE-1], 1'b0};

    // Booth multiple and divisor, aligned to the adder
    wire [34:0]      multiple = digit_two ? {multiplicand, 1'b0} : (digit_one ? {multiplicand[33], multiplicand} : 35'd0);
    wire [SPAN-1:0]  term     = {{(SPAN-35){multiple[34]}}, multiple};
    wire [SPAN-1:0]  shifted  = {{(SPAN-34-GAP){1'b0}}, divisor, {GAP{1'b0}}};
    wire             dividing = (op == OP_DIV);
    wire             invert   = dividing ? subtract : digit_neg;

    reg  [SPAN-1:0]  x_in;

    always @(*) begin
        case (op)
            OP_FIRST: x_in = {SPAN{1'b0}};
            OP_MAC:   x_in = acc_x4;
            OP_DIV:   x_in = acc_x2;
            default:  x_in = acc[WIDTH-1:BASE];
        endcase
    end

    wire [SPAN-1:0]  y_in  = (dividing ? shifted : term) ^ {SPAN{invert}};
    // carry in through an extra low bit keeps a single two-input adder
    /* verilator lint_off UNUSEDSIGNAL */
    wire [SPAN:0]    total = {x_in, invert} + {y_in, invert};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [SPAN-1:0]  sum   = total[SPAN:1];
    wire             digit = ~sum[SPAN-1];

    // Non-restoring steps give the restoring quotient bits, so the sign of
    // the sum goes straight to the register without a select. A negative
    // dividend starts with an add and yields the floor quotient directly.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc      <= {WIDTH{1'b0}};
            negative <= 1'b0;
            subtract <= 1'b0;
        end else begin
            case (op)
                OP_FIRST, OP_MAC, OP_ADD: begin
                    acc      <= {sum, {BASE{1'b0}}};
                    negative <= sum[SPAN-1];
                    subtract <= digit;
                end
                OP_DIV: begin
                    acc      <= {sum[SPAN-1:GAP], acc[16:0], digit};
                    subtract <= digit;
                end
                default: begin
                    acc <= acc;
                end
            endcase
        end
    end

    assign accumulator = acc;

    // Round half away from zero. An odd floor(2 N / D) rounds up unless N is
    // negative and the half is exact.
    wire        exact   = ~|acc[WIDTH-1:18];
    wire        bump    = acc[0] & ~(negative & exact);
    wire        top     = &acc[15:1];
    wire        in_pos  = ~acc[17] & ~acc[16] & ~(top & bump);
    wire        in_neg  = acc[17] & (acc[16] | (top & bump));

    assign quotient = acc[16:1] + {15'd0, bump};
    assign overflow = negative ? ~in_neg : ~in_pos;

endmodule
