// Software configuration register with a clock gate on every byte lane.
module brc_config_register #(
    parameter int WIDTH = 32
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,
    input  logic             write,
    input  logic [31:0]      write_data,
    input  logic [3:0]       write_strobe,
    output logic [WIDTH-1:0] value
);

    localparam int LANES = (WIDTH + 7) / 8;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        localparam int LOW = 8 * lane;
        localparam int BITS = WIDTH - LOW < 8 ? WIDTH - LOW : 8;

        logic            lane_load;
        logic            lane_clk;
        logic [BITS-1:0] lane_q;

        assign lane_load = (write && write_strobe[lane]) || reset;

        brc_clock_gate u_gate (
            .clk         (clk),
            .enable      (lane_load),
            .test_enable (scan_en),
            .gated_clk   (lane_clk)
        );

        always_ff @(posedge lane_clk) begin
            if (reset)
                lane_q <= '0;
            else
                lane_q <= write_data[LOW +: BITS];
        end

        assign value[LOW +: BITS] = lane_q;
    end

endmodule
