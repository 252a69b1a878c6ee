// AXI4-Lite slave and register file of the tile, in the axi_clk domain.
module rht_axi_regs (
    input  wire        axi_clk,
    input  wire        rst_n,                // synchronized AXI reset

    input  wire [11:0] s_axi_awaddr,
    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    output wire [1:0]  s_axi_bresp,
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,
    input  wire [11:0] s_axi_araddr,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    output wire [31:0] s_axi_rdata,
    output wire [1:0]  s_axi_rresp,
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready,

    input  wire        core_in_reset,        // clk domain
    output wire [5:0]  event_select,
    input  wire [31:0] event_count,          // clk domain, selected by event_select

    output wire [7:0]  enable,
    output wire [11:0] threshold,
    output wire [7:0]  near_weight,
    output wire [7:0]  far_weight,
    output wire [31:0] window,
    output wire [3:0]  credits,
    output wire [2:0]  errinj_subbank,
    output wire [1:0]  errinj_field,
    output wire [2:0]  errinj_subch,
    output wire        errinj_toggle
);

    // REGISTER MAP (word addresses)
    localparam [9:0] ADDR_ENABLE    = 10'h000;
    localparam [9:0] ADDR_THRESHOLD = 10'h001;
    localparam [9:0] ADDR_WEIGHTS   = 10'h002;
    localparam [9:0] ADDR_WINDOW    = 10'h003;
    localparam [9:0] ADDR_CREDITS   = 10'h004;
    localparam [9:0] ADDR_ERRINJ    = 10'h005;
    localparam [9:0] ADDR_STATUS    = 10'h006;
    localparam [3:0] EVENT_PAGE     = 4'h1;  // 0x100 to 0x1FF

    // WRITE CHANNELS
    reg        awready_q;
    reg        wready_q;
    reg        bvalid_q;
    reg        address_held;
    reg        data_held;
    reg [9:0]  write_word;
    reg [31:0] write_data;
    reg [3:0]  write_strobe;

    wire address_accept = s_axi_awvalid & awready_q;
    wire data_accept = s_axi_wvalid & wready_q;
    wire write_now = address_held & data_held;
    wire address_held_next = (address_held | address_accept) & ~write_now;
    wire data_held_next = (data_held | data_accept) & ~write_now;
    wire bvalid_next = write_now | (bvalid_q & ~s_axi_bready);

    always @(posedge axi_clk) begin
        if (!rst_n) begin
            awready_q <= 1'b0;
            wready_q <= 1'b0;
            bvalid_q <= 1'b0;
            address_held <= 1'b0;
            data_held <= 1'b0;
        end else begin
            awready_q <= ~address_held_next & ~bvalid_next;
            wready_q <= ~data_held_next & ~bvalid_next;
            bvalid_q <= bvalid_next;
            address_held <= address_held_next;
            data_held <= data_held_next;
        end
    end

    always @(posedge axi_clk) begin
        if (address_accept) begin
            write_word <= s_axi_awaddr[11:2];
        end
        if (data_accept) begin
            write_data <= s_axi_wdata;
            write_strobe <= s_axi_wstrb;
        end
    end

    assign s_axi_awready = awready_q;
    assign s_axi_wready = wready_q;
    assign s_axi_bvalid = bvalid_q;
    assign s_axi_bresp = 2'b00;

    // REGISTER FILE
    reg [7:0]  enable_q;
    reg [11:0] threshold_q;
    reg [7:0]  near_weight_q;
    reg [7:0]  far_weight_q;
    reg [31:0] window_q;
    reg [3:0]  credits_q;
    reg [2:0]  errinj_subbank_q;
    reg [1:0]  errinj_field_q;
    reg [2:0]  errinj_subch_q;
    reg        errinj_toggle_q;
    reg        status_core_reset;

    wire write_enable = write_now & (write_word == ADDR_ENABLE);
    wire write_threshold = write_now & (write_word == ADDR_THRESHOLD);
    wire write_weights = write_now & (write_word == ADDR_WEIGHTS);
    wire write_window = write_now & (write_word == ADDR_WINDOW);
    wire write_credits = write_now & (write_word == ADDR_CREDITS);
    wire write_errinj = write_now & (write_word == ADDR_ERRINJ);
    wire write_status = write_now & (write_word == ADDR_STATUS);

    always @(posedge axi_clk) begin
        if (!rst_n) begin
            enable_q <= 8'hFF;
            threshold_q <= 12'h800;
            near_weight_q <= 8'h02;
            far_weight_q <= 8'h01;
            window_q <= 32'd28800000;
            credits_q <= 4'd4;
            errinj_subbank_q <= 3'd0;
            errinj_field_q <= 2'd0;
            errinj_subch_q <= 3'd0;
            errinj_toggle_q <= 1'b0;
        end else begin
            if (write_enable & write_strobe[0]) begin
                enable_q <= write_data[7:0];
            end
            if (write_threshold & write_strobe[0]) begin
                threshold_q[7:0] <= write_data[7:0];
            end
            if (write_threshold & write_strobe[1]) begin
                threshold_q[11:8] <= write_data[11:8];
            end
            if (write_weights & write_strobe[0]) begin
                near_weight_q <= write_data[7:0];
            end
            if (write_weights & write_strobe[1]) begin
                far_weight_q <= write_data[15:8];
            end
            if (write_window & write_strobe[0]) begin
                window_q[7:0] <= write_data[7:0];
            end
            if (write_window & write_strobe[1]) begin
                window_q[15:8] <= write_data[15:8];
            end
            if (write_window & write_strobe[2]) begin
                window_q[23:16] <= write_data[23:16];
            end
            if (write_window & write_strobe[3]) begin
                window_q[31:24] <= write_data[31:24];
            end
            if (write_credits & write_strobe[0]) begin
                credits_q <= write_data[3:0];
            end
            if (write_errinj & write_strobe[0]) begin
                errinj_subbank_q <= write_data[2:0];
                errinj_field_q <= write_data[5:4];
            end
            if (write_errinj & write_strobe[1]) begin
                errinj_subch_q <= write_data[10:8];
            end
            if (write_errinj & write_strobe[3] & write_data[31]) begin
                errinj_toggle_q <= ~errinj_toggle_q;
            end
        end
    end

    // The core reset sets the status bit even while the AXI reset is asserted.
    // The AXI reset clears the bit in its first cycle only, so that a core reset
    // that acts later in it is still reported once both have ended.
    reg axi_in_reset;

    always @(posedge axi_clk) begin
        axi_in_reset <= ~rst_n;
    end

    always @(posedge axi_clk) begin
        if (core_in_reset) begin
            status_core_reset <= 1'b1;
        end else if (!rst_n & !axi_in_reset) begin
            status_core_reset <= 1'b0;
        end else if (write_status & write_strobe[0] & write_data[0]) begin
            status_core_reset <= 1'b0;
        end
    end

    assign enable = enable_q;
    assign threshold = threshold_q;
    assign near_weight = near_weight_q;
    assign far_weight = far_weight_q;
    assign window = window_q;
    assign credits = credits_q;
    assign errinj_subbank = errinj_subbank_q;
    assign errinj_field = errinj_field_q;
    assign errinj_subch = errinj_subch_q;
    assign errinj_toggle = errinj_toggle_q;

    // READ CHANNELS
    // Counter reads wait two axi_clk cycles for the three-stage select
    // pipeline in the clk domain before the data is captured.
    reg        arready_q;
    reg        read_wait;
    reg        read_load;
    reg        rvalid_q;
    reg [9:0]  read_word;
    reg [31:0] rdata_q;
    reg [31:0] register_value;

    wire read_accept = s_axi_arvalid & arready_q;
    wire rvalid_next = read_load | (rvalid_q & ~s_axi_rready);
    wire read_busy_next = read_accept | read_wait | rvalid_next;

    always @(posedge axi_clk) begin
        if (!rst_n) begin
            arready_q <= 1'b0;
            read_wait <= 1'b0;
            read_load <= 1'b0;
            rvalid_q <= 1'b0;
        end else begin
            arready_q <= ~read_busy_next;
            read_wait <= read_accept;
            read_load <= read_wait;
            rvalid_q <= rvalid_next;
        end
    end

    always @(posedge axi_clk) begin
        if (read_accept) begin
            read_word <= s_axi_araddr[11:2];
        end
    end

    always @(*) begin
        case (read_word)
            ADDR_ENABLE:    register_value = {24'd0, enable_q};
            ADDR_THRESHOLD: register_value = {20'd0, threshold_q};
            ADDR_WEIGHTS:   register_value = {16'd0, far_weight_q, near_weight_q};
            ADDR_WINDOW:    register_value = window_q;
            ADDR_CREDITS:   register_value = {28'd0, credits_q};
            ADDR_ERRINJ:    register_value = {21'd0, errinj_subch_q, 2'd0, errinj_field_q, 1'b0, errinj_subbank_q};
            ADDR_STATUS:    register_value = {31'd0, status_core_reset};
            default:        register_value = 32'd0;
        endcase
    end

    wire event_page = (read_word[9:6] == EVENT_PAGE);

    always @(posedge axi_clk) begin
        if (!rst_n) begin
            rdata_q <= 32'd0;
        end else if (read_load) begin
            rdata_q <= event_page ? event_count : register_value;
        end
    end

    assign event_select = read_word[5:0];
    assign s_axi_arready = arready_q;
    assign s_axi_rvalid = rvalid_q;
    assign s_axi_rdata = rdata_q;
    assign s_axi_rresp = 2'b00;

endmodule
