// Output staging writer and per-region beat tracking
//
// Horizontally adjacent pixels are paired, and each pair becomes one clean
// word and, a cycle later, one output word in u_ostage port 0. A written
// mask per region word gives the number of leading beats whose four words
// are in place, and a region counts as free from its release until the
// first write of the next tile.
module tnr_stage (
    input             clk,
    input             rst_n,
    input             frame_begin,

    input             out_valid,
    input      [3:0]  out_x,
    input      [3:0]  out_y,
    input             out_half,
    input      [11:0] out_q,
    input      [3:0]  out_s,
    input      [11:0] out_o,

    output            ostage_we,
    output     [8:0]  ostage_waddr,
    output     [31:0] ostage_wdata,

    output     [39:0] staged_beats,
    output     [7:0]  region_free,
    input      [7:0]  region_release
);

    reg  [15:0] even_record;
    reg  [11:0] even_output;

    reg         write_en;
    reg  [8:0]  write_addr;
    reg  [31:0] write_data;
    reg         output_pending;
    reg  [8:0]  output_addr;
    reg  [31:0] output_data;

    reg  [511:0] written;
    reg  [39:0]  beats;
    reg  [7:0]  free;

    wire        pair_done;
    wire [5:0]  word;

    integer r;

    assign pair_done = out_valid & out_x[0];
    assign word = {out_y[2:0], out_x[3:1]};

    // even pixel of a pair
    always @(posedge clk) begin
        if (out_valid && !out_x[0]) begin
            even_record <= {out_s, out_q};
            even_output <= out_o;
        end
    end

    // clean word first, output word in the next cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_en <= 1'b0;
            output_pending <= 1'b0;
        end else begin
            write_en <= pair_done | output_pending;
            output_pending <= pair_done;
        end
    end

    always @(posedge clk) begin
        if (pair_done) begin
            write_addr <= {out_half, 1'b0, out_y[3], word};
            write_data <= {out_s, out_q, even_record};
            output_addr <= {out_half, 1'b1, out_y[3], word};
            output_data <= {4'd0, out_o, 4'd0, even_output};
        end else if (output_pending) begin
            write_addr <= output_addr;
            write_data <= output_data;
        end
    end

    assign ostage_we = write_en;
    assign ostage_waddr = write_addr;
    assign ostage_wdata = write_data;

    // written words and free flags
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written <= 512'd0;
            free <= 8'hff;
        end else if (frame_begin) begin
            written <= 512'd0;
            free <= 8'hff;
        end else begin
            for (r = 0; r < 8; r = r + 1) begin
                if (region_release[r]) begin
                    written[64*r +: 64] <= 64'd0;
                    free[r] <= 1'b1;
                end
            end
            if (write_en) begin
                written[write_addr] <= 1'b1;
                free[write_addr[8:6]] <= 1'b0;
            end
        end
    end

    // leading complete beats
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beats <= 40'd0;
        end else begin
            for (r = 0; r < 8; r = r + 1) begin
                if (frame_begin || region_release[r]) begin
                    beats[5*r +: 5] <= 5'd0;
                end else begin
                    beats[5*r +: 5] <= leading_beats(written[64*r +: 64]);
                end
            end
        end
    end

    // Leading complete beats as a thermometer code, then its length in
    // binary. This keeps the count to a few gate levels.
    function [4:0] leading_beats;
        input [63:0] mask;
        reg   [15:0] lead;
        integer      b;
        integer      k;
        integer      m;
        begin
            lead[0] = &mask[3:0];
            for (b = 1; b < 16; b = b + 1) begin
                lead[b] = lead[b-1] & (&mask[4*b +: 4]);
            end
            leading_beats = 5'd0;
            leading_beats[4] = lead[15];
            for (k = 0; k < 4; k = k + 1) begin
                for (m = 0; m < (8 >> k); m = m + 1) begin
                    if (lead[(2*m+1)*(1<<k) - 1] && !lead[(2*m+2)*(1<<k) - 1]) begin
                        leading_beats[k] = 1'b1;
                    end
                end
            end
        end
    endfunction

    assign staged_beats = beats;
    assign region_free = free;

endmodule
