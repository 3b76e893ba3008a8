// ============================================================================
// czf_layer_table.v : per-layer transform constants
// ============================================================================

module czf_layer_table (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        lt_we,
    input  wire        lt_re,
    input  wire [5:0]  lt_addr,
    input  wire [31:0] lt_wdata,
    output wire [31:0] lt_rdata,

    input  wire        raw_valid,
    input  wire        raw_ready,
    input  wire [3:0]  raw_layer,

    output wire [15:0] lc_s0,
    output wire [15:0] lc_ks,
    output wire [15:0] lc_w0,
    output wire [15:0] lc_wp,
    output wire [15:0] lc_kp,
    output wire [15:0] lc_kz,
    output wire [15:0] lc_kd
);

    genvar word;

    wire [31:0]  table_word [0:63];
    wire [111:0] layer_entry [0:15];

    // ------------------------------------------------------------------------
    // Access select
    // ------------------------------------------------------------------------

    // The access is decoded into a registered one-hot word select one cycle
    // ahead of the write or read. The table spreads over a large part of the
    // band, so the decode and the wire from the register port get a cycle of
    // their own, and each word's clock gate and read term see only local
    // logic.
    reg  [63:0] word_select_q;
    reg         write_q;
    reg         read_enable_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_select_q <= 64'd0;
            write_q       <= 1'b0;
            read_enable_q <= 1'b0;
        end else begin
            word_select_q <= {63'd0, lt_we | lt_re} << lt_addr;
            write_q       <= lt_we;
            read_enable_q <= lt_re;
        end
    end

    // ------------------------------------------------------------------------
    // Table words
    // ------------------------------------------------------------------------

    generate
        for (word = 0; word < 64; word = word + 1) begin : g_word
            localparam WIDTH = (word % 4 == 3) ? 16 : 32;

            wire             word_write;
            wire             word_clk;
            reg  [WIDTH-1:0] word_q;

            assign word_write = write_q & word_select_q[word];

            czf_clock_gate word_gate (
                .clk     (clk),
                .enable  (word_write),
                .scan_en (scan_en),
                .gclk    (word_clk)
            );

            always @(posedge word_clk or negedge rst_n) begin
                if (!rst_n) begin
                    word_q <= {WIDTH{1'b0}};
                end else begin
                    word_q <= lt_wdata[WIDTH-1:0];
                end
            end

            if (WIDTH == 16) begin : g_half
                assign table_word[word] = {16'd0, word_q};
            end else begin : g_full
                assign table_word[word] = word_q;
            end
        end

        for (word = 0; word < 16; word = word + 1) begin : g_layer
            assign layer_entry[word] = {table_word[4*word+3][15:0],
                                        table_word[4*word+2],
                                        table_word[4*word+1],
                                        table_word[4*word]};
        end
    endgenerate

    // register port read
    // AND-OR of the selected word, registered beside the words; the register
    // port takes it one cycle later. No reset: it is read only after a read
    // access has loaded it.
    reg [31:0] read_word;
    reg [31:0] read_q;
    integer    index;

    always @(*) begin
        read_word = 32'd0;
        for (index = 0; index < 64; index = index + 1) begin
            read_word = read_word | ({32{word_select_q[index]}} & table_word[index]);
        end
    end

    always @(posedge clk) begin
        if (read_enable_q) begin
            read_q <= read_word;
        end
    end

    assign lt_rdata = read_q;

    // ------------------------------------------------------------------------
    // Transform constants
    // ------------------------------------------------------------------------

    // Loaded when the transform takes a hit and held for its whole transform.
    wire         constant_load;
    wire         constant_clk;
    reg  [111:0] constant_q;

    assign constant_load = raw_valid & raw_ready;

    czf_clock_gate constant_gate (
        .clk     (clk),
        .enable  (constant_load),
        .scan_en (scan_en),
        .gclk    (constant_clk)
    );

    always @(posedge constant_clk or negedge rst_n) begin
        if (!rst_n) begin
            constant_q <= 112'd0;
        end else begin
            constant_q <= layer_entry[raw_layer];
        end
    end

    assign lc_s0 = constant_q[15:0];
    assign lc_ks = constant_q[31:16];
    assign lc_w0 = constant_q[47:32];
    assign lc_wp = constant_q[63:48];
    assign lc_kp = constant_q[79:64];
    assign lc_kz = constant_q[95:80];
    assign lc_kd = constant_q[111:96];

endmodule
