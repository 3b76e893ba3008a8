// ============================================================================
// czf_divider.v : radix-4 signed divider, rounded quotient
// ============================================================================

module czf_divider #(
    parameter NUM_WIDTH = 52,
    parameter DEN_WIDTH = 36,
    parameter QUO_BITS  = 18,
    parameter OUT_WIDTH = 16
) (
    input  wire                 clk,
    input  wire                 rst_n,

    input  wire                 start,
    input  wire [NUM_WIDTH-1:0] numerator,
    input  wire [DEN_WIDTH-1:0] denominator,

    output wire                 busy,
    output reg                  done,
    output reg  [OUT_WIDTH-1:0] quotient,
    output reg                  overflow
);

    // QUO_BITS counts the half bit, must be even and must exceed OUT_WIDTH.
    // The leading dividend bits start in the remainder register, so
    // NUM_WIDTH - QUO_BITS + 1 must not exceed DEN_WIDTH. When they are not
    // below the divisor the first digit is 3 and the rounded quotient is out
    // of range, so overflow needs no separate compare.
    localparam STEPS      = QUO_BITS / 2;
    localparam LEAD_WIDTH = NUM_WIDTH - QUO_BITS + 1;
    localparam TRY_WIDTH  = DEN_WIDTH + 3;
    localparam PHASE_PREP = 1;
    localparam PHASE_LAST = STEPS + 1;
    localparam PHASE_DONE = STEPS + 2;

    reg  [4:0]              phase;
    reg                     negative;
    reg  [DEN_WIDTH-1:0]    remainder;
    reg  [QUO_BITS-1:0]     bits;
    reg  [DEN_WIDTH-1:0]    den_mag;
    reg  [DEN_WIDTH+1:0]    den_x3;

    // magnitudes at start
    wire                    num_neg = numerator[NUM_WIDTH-1];
    wire                    den_neg = denominator[DEN_WIDTH-1];
    wire [NUM_WIDTH-1:0]    num_abs = num_neg ? (~numerator + 1'b1) : numerator;
    wire [DEN_WIDTH-1:0]    den_abs = den_neg ? (~denominator + 1'b1) : denominator;
    wire [DEN_WIDTH-1:0]    lead;
    wire [QUO_BITS-1:0]     tail    = {num_abs[QUO_BITS-2:0], 1'b0};

    generate
        if (DEN_WIDTH > LEAD_WIDTH) begin : g_lead_pad
            assign lead = {{(DEN_WIDTH-LEAD_WIDTH){1'b0}}, num_abs[NUM_WIDTH-1:QUO_BITS-1]};
        end else begin : g_lead_fit
            assign lead = num_abs[NUM_WIDTH-1:QUO_BITS-1];
        end
    endgenerate

    // radix-4 step
    wire [TRY_WIDTH-1:0]    partial = {1'b0, remainder, bits[QUO_BITS-1:QUO_BITS-2]};
    wire [TRY_WIDTH-1:0]    try1    = partial - {3'b000, den_mag};
    wire [TRY_WIDTH-1:0]    try2    = partial - {2'b00, den_mag, 1'b0};
    wire [TRY_WIDTH-1:0]    try3    = partial - {1'b0, den_x3};
    wire                    fit1    = ~try1[TRY_WIDTH-1];
    wire                    fit2    = ~try2[TRY_WIDTH-1];
    wire                    fit3    = ~try3[TRY_WIDTH-1];
    wire [1:0]              digit   = fit3 ? 2'd3 : (fit2 ? 2'd2 : (fit1 ? 2'd1 : 2'd0));
    wire [DEN_WIDTH-1:0]    next    = fit3 ? try3[DEN_WIDTH-1:0] : (fit2 ? try2[DEN_WIDTH-1:0] : (fit1 ? try1[DEN_WIDTH-1:0] : partial[DEN_WIDTH-1:0]));

    // rounding and range
    wire [QUO_BITS-1:0]     rounded = {1'b0, bits[QUO_BITS-1:1]} + {{(QUO_BITS-1){1'b0}}, bits[0]};
    wire [QUO_BITS-1:0]     limit   = {{(QUO_BITS-OUT_WIDTH){1'b0}}, negative, {(OUT_WIDTH-1){~negative}}};
    wire                    beyond  = rounded > limit;
    wire [OUT_WIDTH-1:0]    signed_q = negative ? (~rounded[OUT_WIDTH-1:0] + 1'b1) : rounded[OUT_WIDTH-1:0];

    assign busy = (phase != 5'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase     <= 5'd0;
            negative  <= 1'b0;
            remainder <= {DEN_WIDTH{1'b0}};
            bits      <= {QUO_BITS{1'b0}};
            den_mag   <= {DEN_WIDTH{1'b0}};
            den_x3    <= {(DEN_WIDTH+2){1'b0}};
            done      <= 1'b0;
            quotient  <= {OUT_WIDTH{1'b0}};
            overflow  <= 1'b0;
        end else begin
            done <= 1'b0;

            // capture magnitudes
            if (phase == 5'd0) begin
                if (start) begin
                    phase     <= PHASE_PREP;
                    negative  <= num_neg ^ den_neg;
                    remainder <= lead;
                    bits      <= tail;
                    den_mag   <= den_abs;
                end
            end

            // triple divisor
            if (phase == PHASE_PREP) begin
                phase  <= phase + 5'd1;
                den_x3 <= {2'b00, den_mag} + {1'b0, den_mag, 1'b0};
            end

            // quotient digits
            if ((phase > PHASE_PREP) && (phase <= PHASE_LAST)) begin
                phase     <= phase + 5'd1;
                remainder <= next;
                bits      <= {bits[QUO_BITS-3:0], digit};
            end

            // round half away from zero, apply sign
            if (phase == PHASE_DONE) begin
                phase    <= 5'd0;
                done     <= 1'b1;
                quotient <= signed_q;
                overflow <= beyond;
            end
        end
    end

endmodule
