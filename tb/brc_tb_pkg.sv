package brc_tb_pkg;

    // REGISTER MAP
    localparam logic [7:0] ADDR_CTRL         = 8'h00;
    localparam logic [7:0] ADDR_STATUS       = 8'h04;
    localparam logic [7:0] ADDR_UPDATE_COUNT = 8'h08;
    localparam logic [7:0] ADDR_UPDATE_CYCLE = 8'h0C;
    localparam logic [7:0] ADDR_GAIN         = 8'h10;
    localparam logic [7:0] ADDR_LIMIT_COUNT  = 8'h14;
    localparam logic [7:0] ADDR_LIMIT_MAG    = 8'h18;
    localparam logic [7:0] ADDR_TARGET0      = 8'h20;
    localparam logic [7:0] ADDR_TARGET1      = 8'h24;
    localparam logic [7:0] ADDR_TARGET2      = 8'h28;
    localparam logic [7:0] ADDR_ERROR0       = 8'h30;
    localparam logic [7:0] ADDR_CORR1        = 8'h44;
    localparam logic [7:0] ADDR_BAND0        = 8'h80;

    typedef enum logic [1:0] {
        REG_NONE,
        REG_CTRL,
        REG_CONFIG,
        REG_STATUS
    } register_kind_t;

    function automatic register_kind_t register_kind(logic [7:0] addr);
        logic [7:0] word;
        word = {addr[7:2], 2'b00};
        case (word)
            8'h00: return REG_CTRL;
            8'h04, 8'h08, 8'h0C: return REG_STATUS;
            8'h30, 8'h34, 8'h38: return REG_STATUS;
            8'h44, 8'h48, 8'h4C: return REG_STATUS;
            8'h10, 8'h14, 8'h18: return REG_CONFIG;
            8'h20, 8'h24, 8'h28: return REG_CONFIG;
            default: return (word >= 8'h80 && word <= 8'hBC) ? REG_CONFIG : REG_NONE;
        endcase
    endfunction

    // Bits that a register may read as one
    function automatic logic [31:0] register_bits(logic [7:0] addr);
        logic [7:0] word;
        word = {addr[7:2], 2'b00};
        case (word)
            8'h00: return 32'h0;
            8'h04: return 32'hF;
            8'h08: return 32'hFFFF_FFFF;
            8'h0C: return 32'hFFF;
            8'h10: return 32'hFFFF_FFFF;
            8'h14: return 32'h1FF;
            8'h18: return 32'hFF_FFFF;
            8'h20, 8'h24, 8'h28: return 32'hFFFF;
            8'h30, 8'h34, 8'h38: return 32'hFFFF;
            8'h44, 8'h48, 8'h4C: return 32'hFFFF;
            default: begin
                if (register_kind(addr) != REG_CONFIG) return 32'h0;
                return (word[3:2] == 2'd1) ? 32'hFFFF : 32'hFFFF_FFFF;
            end
        endcase
    endfunction

    function automatic logic [1:0] expected_response(logic [7:0] addr);
        return (register_kind(addr) == REG_NONE) ? 2'b10 : 2'b00;
    endfunction

    // AXI TRANSFERS
    typedef struct packed {
        logic [31:0] start;
        logic [31:0] tag;
        logic [7:0]  addr;
        logic [31:0] data;
        logic [3:0]  strb;
        logic [7:0]  lag;                // signed, axi_clk cycles from address to data
    } axi_request_t;

    typedef struct packed {
        logic        is_read;
        logic [31:0] tag;
        logic [7:0]  addr;
        logic [31:0] data;               // write data, or read data
        logic [1:0]  resp;
        logic        accepted;           // address handshake done
        logic        abandoned;          // no response, dropped by the AXI reset
        logic [31:0] start_cycle;
        logic [31:0] accept_cycle;
        logic [31:0] done_cycle;
    } axi_result_t;

endpackage
