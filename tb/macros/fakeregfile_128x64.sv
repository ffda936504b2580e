// Register file model, 128 words of 64 bits

module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  input  logic [63:0] wdata_in,
  input  logic [6:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  logic [63:0] memory [128];

  // Write the bits selected by the mask
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read synchronously, unknown when the word is written on the same edge
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (waddr_in == raddr_in)) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

  // Flag a read of a word that is written on the same edge. The check starts after
  // 16 idle cycles, because a netlist started from random flops can do it before reset.
  int idle_cycles = 0;

  always @(posedge rclk) begin
    if (!ren_in && !wen_in && idle_cycles < 16) begin
      idle_cycles <= idle_cycles + 1;
    end
    if (idle_cycles == 16 && ren_in && wen_in && waddr_in == raddr_in && wmask_in != '0) begin
      $error("word %0d read on the edge that writes it", raddr_in);
    end
  end

endmodule
