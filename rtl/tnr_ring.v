// Register ring node
//
// A frame is collected in the receive buffer and handed to a one-frame
// holding register at the idle cycle that ends it, or dropped if it is not
// six bytes long. The held frame is acted on in the cycle in which the
// transmitter is free: it is passed on, counted down, or executed against
// the register file, and its six bytes go out from the transmit buffer
// followed by one idle cycle. Receive, hold and transmit are separate, so
// frames with one idle cycle between them are forwarded at full rate.
module tnr_ring (
    input             clk,
    input             rst_n,
    input             scan_en,

    input             ring_in_valid,
    input      [7:0]  ring_in_data,
    output reg        ring_out_valid,
    output reg [7:0]  ring_out_data,

    output            reg_wr,
    output     [6:0]  reg_addr,
    output     [31:0] reg_wdata,
    input      [31:0] reg_rdata
);

    // input registers
    reg         in_valid;
    reg  [7:0]  in_data;
    reg         in_primed;
    reg         in_armed;

    // receive buffer
    reg  [7:0]  rx_byte [0:5];
    reg  [2:0]  rx_count;
    wire        rx_write;
    wire        rx_end;
    wire        rx_good;
    wire        receive_clk;

    // held frame
    reg         hold_valid;
    reg  [7:0]  hold_byte [0:5];
    wire        hold_done;
    wire [6:0]  hold_hop;
    wire        hold_write;
    wire        execute;
    wire        take;

    // transmit buffer
    reg  [39:0] tx_rest;
    reg  [2:0]  tx_count;

    integer i;

    // Inputs are registered. The node starts taking frames only after an
    // idle cycle seen after reset, so the tail of a passing frame is not
    // taken as a frame.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_data <= 8'd0;
            in_primed <= 1'b0;
            in_armed <= 1'b0;
        end else begin
            in_valid <= ring_in_valid;
            in_data <= ring_in_data;
            in_primed <= 1'b1;
            if (in_primed && !in_valid) begin
                in_armed <= 1'b1;
            end
        end
    end

    // receive, the count stops at 7 for a frame that is too long
    assign rx_write = in_armed && in_valid && rx_count < 3'd6;
    assign rx_end = !in_valid && rx_count != 3'd0;
    assign rx_good = rx_end && rx_count == 3'd6;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_count <= 3'd0;
        end else if (!in_armed) begin
            rx_count <= 3'd0;
        end else if (in_valid) begin
            if (rx_count != 3'd7) begin
                rx_count <= rx_count + 3'd1;
            end
        end else begin
            rx_count <= 3'd0;
        end
    end

    // receive buffer and held frame behind one gate
    tnr_clock_gate u_receive_gate (
        .clk         (clk),
        .enable      (rx_write | rx_good),
        .test_enable (scan_en),
        .gated_clk   (receive_clk)
    );

    always @(posedge receive_clk) begin
        if (rx_write) begin
            rx_byte[rx_count] <= in_data;
        end
    end

    // held frame and its action
    assign hold_done = hold_byte[0][7];
    assign hold_hop = hold_byte[0][6:0];
    assign hold_write = hold_byte[1][7];
    assign execute = !hold_done && hold_hop == 7'd0;
    assign take = hold_valid && !ring_out_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
        end else if (rx_good) begin
            hold_valid <= 1'b1;
        end else if (take) begin
            hold_valid <= 1'b0;
        end
    end

    always @(posedge receive_clk) begin
        if (rx_good) begin
            for (i = 0; i < 6; i = i + 1) begin
                hold_byte[i] <= rx_byte[i];
            end
        end
    end

    // register access in the cycle the frame is taken
    assign reg_wr = take && execute && hold_write;
    assign reg_addr = hold_byte[1][6:0];
    assign reg_wdata = {hold_byte[2], hold_byte[3], hold_byte[4], hold_byte[5]};

    // Transmit. Byte 0 goes out in the cycle after the take, and the valid
    // flop falls after byte 5, which gives the idle cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= 8'd0;
            tx_count <= 3'd0;
        end else if (take) begin
            ring_out_valid <= 1'b1;
            tx_count <= 3'd1;
            if (hold_done) begin
                ring_out_data <= hold_byte[0];
            end else if (execute) begin
                ring_out_data <= 8'h80;
            end else begin
                ring_out_data <= {1'b0, hold_hop - 7'd1};
            end
        end else if (ring_out_valid) begin
            if (tx_count == 3'd6) begin
                ring_out_valid <= 1'b0;
                ring_out_data <= 8'd0;
            end else begin
                ring_out_data <= tx_rest[39:32];
                tx_count <= tx_count + 3'd1;
            end
        end
    end

    // bytes 1 to 5, shifted out one a cycle
    always @(posedge clk) begin
        if (take) begin
            if (execute && !hold_write) begin
                tx_rest <= {hold_byte[1], reg_rdata};
            end else begin
                tx_rest <= {hold_byte[1], reg_wdata};
            end
        end else if (ring_out_valid) begin
            tx_rest <= {tx_rest[31:0], 8'd0};
        end
    end

endmodule
