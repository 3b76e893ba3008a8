// ============================================================================
// czf_cfg_regs.v : register decode, control, status and counters
// ============================================================================

module czf_cfg_regs (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        port_req,
    input  wire        port_we,
    input  wire [11:0] port_addr,
    input  wire [31:0] port_wdata,
    output reg         port_ack,
    output reg  [31:0] port_rdata,

    input  wire        init_done,
    input  wire        busy,
    input  wire [3:0]  slot_busy,
    input  wire        hdr_we,
    input  wire        res_pulse,
    input  wire        drop_pulse,
    output reg         ctl_enable,

    output wire        lt_we,
    output wire        lt_re,
    output wire [5:0]  lt_addr,
    output wire [31:0] lt_wdata,
    input  wire [31:0] lt_rdata
);

    localparam [31:0] BLOCK_ID = 32'h435A0100;

    localparam [11:0] ADDR_ID           = 12'h000;
    localparam [11:0] ADDR_CONTROL      = 12'h001;
    localparam [11:0] ADDR_STATUS       = 12'h002;
    localparam [11:0] ADDR_TRACK_COUNT  = 12'h003;
    localparam [11:0] ADDR_RESULT_COUNT = 12'h004;
    localparam [11:0] ADDR_DROP_COUNT   = 12'h005;
    localparam [5:0]  PAGE_LAYER        = 6'h04;

    wire        req_sync;
    wire        take;
    wire        perform;
    reg         taken;
    reg         table_access;
    reg         finish;
    reg         req_we;
    reg  [11:0] req_addr;
    reg  [31:0] req_wdata;
    wire        layer_hit;
    wire        write;
    reg         ctl_clear;
    reg  [31:0] track_count;
    reg  [31:0] result_count;
    reg  [31:0] drop_count;
    reg  [31:0] read_value;

    // request from cfg_clk
    czf_sync #(
        .RESET_VALUE (1'b0)
    ) req_sync_inst (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (port_req),
        .data_out (req_sync)
    );

    // handshake
    // The held request words are copied on clk once the request has been
    // synchronized, and the access is made from the copies a cycle later
    // (perform). The layer table decodes the access into a registered word
    // select, writes or reads its word a cycle after that (table_access),
    // and its registered read word is taken one more cycle later (finish),
    // when the acknowledge rises.
    assign take    = req_sync & ~port_ack & ~taken & ~table_access & ~finish;
    assign perform = taken;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taken        <= 1'b0;
            table_access <= 1'b0;
            finish       <= 1'b0;
        end else begin
            taken        <= take;
            table_access <= taken;
            finish       <= table_access;
        end
    end

    always @(posedge clk) begin
        if (take) begin
            req_we    <= port_we;
            req_addr  <= port_addr;
            req_wdata <= port_wdata;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_ack <= 1'b0;
        end else if (!req_sync) begin
            port_ack <= 1'b0;
        end else if (finish) begin
            port_ack <= 1'b1;
        end
    end

    // decode
    assign layer_hit = (req_addr[11:6] == PAGE_LAYER);
    assign write     = perform & req_we;

    assign lt_we    = write & layer_hit;
    assign lt_re    = perform & ~req_we & layer_hit;
    assign lt_addr  = req_addr[5:0];
    assign lt_wdata = req_wdata;

    // read data of the registers of this unit; the layer page reads zero
    // here and takes the table's registered word at finish
    always @(*) begin
        case (req_addr)
            ADDR_ID:           read_value = BLOCK_ID;
            ADDR_CONTROL:      read_value = {30'd0, ctl_clear, ctl_enable};
            ADDR_STATUS:       read_value = {24'd0, slot_busy, 2'd0, busy, init_done};
            ADDR_TRACK_COUNT:  read_value = track_count;
            ADDR_RESULT_COUNT: read_value = result_count;
            ADDR_DROP_COUNT:   read_value = drop_count;
            default:           read_value = 32'd0;
        endcase
    end

    // read data word, no reset
    // Every register is read as it stands on the access edge: those of this
    // unit into port_rdata, the table's word into its read register.
    always @(posedge clk) begin
        if (perform) begin
            port_rdata <= read_value;
        end else if (finish && layer_hit && !req_we) begin
            port_rdata <= lt_rdata;
        end
    end

    // control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctl_enable <= 1'b0;
            ctl_clear  <= 1'b0;
        end else if (write && req_addr == ADDR_CONTROL) begin
            ctl_enable <= req_wdata[0];
            ctl_clear  <= req_wdata[1];
        end
    end

    // counters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            track_count <= 32'd0;
        end else if (ctl_clear) begin
            track_count <= 32'd0;
        end else if (hdr_we) begin
            track_count <= track_count + 32'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_count <= 32'd0;
        end else if (ctl_clear) begin
            result_count <= 32'd0;
        end else if (res_pulse) begin
            result_count <= result_count + 32'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_count <= 32'd0;
        end else if (ctl_clear) begin
            drop_count <= 32'd0;
        end else if (drop_pulse) begin
            drop_count <= drop_count + 32'd1;
        end
    end

endmodule
