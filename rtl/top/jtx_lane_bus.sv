// ============================================================================
// jtx_lane_bus.sv
// Configuration requests to the eight lanes
// ============================================================================

module jtx_lane_bus (
  input  logic             dclk_root,
  input  logic             drst_top_n,
  input  logic             request,
  input  logic [2:0]       lane,
  input  logic [7:0]       address,
  input  logic             write,
  input  logic [31:0]      wdata,
  output logic             done,
  output logic [31:0]      rdata,
  output logic [7:0]       cfg_req,
  output logic             cfg_write,
  output logic [7:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [7:0]       cfg_ack,
  input  logic [7:0][31:0] cfg_rdata
);

  logic       start;
  logic       waiting;
  logic [2:0] target;
  logic       acknowledged;

  assign start        = request & ~waiting & ~done;
  assign acknowledged = waiting & cfg_ack[target];

  // Request strobe and wait
  always_ff @(posedge dclk_root) begin
    if (!drst_top_n) begin
      cfg_req   <= 8'd0;
      cfg_write <= 1'b0;
      waiting   <= 1'b0;
      done      <= 1'b0;
    end else begin
      cfg_req <= start ? (8'd1 << lane) : 8'd0;
      done    <= acknowledged;
      if (start) begin
        cfg_write <= write;
        waiting   <= 1'b1;
      end else if (acknowledged) begin
        waiting   <= 1'b0;
      end
    end
  end

  // Held from the strobe to the acknowledge
  always_ff @(posedge dclk_root) begin
    if (start) begin
      target    <= lane;
      cfg_addr  <= address;
      cfg_wdata <= wdata;
    end
  end

  always_ff @(posedge dclk_root) begin
    if (acknowledged)
      rdata <= cfg_rdata[target];
  end

endmodule
