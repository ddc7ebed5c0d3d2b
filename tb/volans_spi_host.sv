// =============================================================================
// volans_spi_host.sv
// SPI mode 0 host for the testbench
// =============================================================================

`timescale 1ns/1ps

// Frame engine. The bench's procedures post the bits of a frame in the
// check package and wait for the reply, because a class cannot drive pins
// through a virtual interface reliably in Verilator.
module volans_spi_host (
  output logic spi_sclk,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  import volans_check_pkg::*;

  logic out_bits [$];
  logic in_bits [$];
  logic frame_cs_n;
  logic cs_forced = 1'b0;

  // spi_cs_force raises the pin inside a frame that goes on afterwards. It
  // is copied by a process, as the chip's other pins driven by the class are.
  initial forever begin
    wait (cs_forced != spi_cs_force);
    cs_forced = spi_cs_force;
  end

  assign spi_cs_n = frame_cs_n | cs_forced;

  initial begin
    spi_sclk   = 1'b0;
    frame_cs_n = 1'b1;
    spi_mosi   = 1'b0;
    forever begin
      wait (spi_requests != spi_replies);
      out_bits = spi_request_bits;
      in_bits.delete();
      frame_cs_n       = 1'b0;
      spi_rising_edges = 0;
      #(spi_mosi_delay);
      spi_mosi = (out_bits.size() > 0) ? out_bits[0] : 1'b0;
      #(spi_half_period - spi_mosi_delay);
      for (int i = 0; i < out_bits.size(); i++) begin
        in_bits.push_back(spi_miso);
        spi_sclk = 1'b1;
        spi_rising_edges++;
        spi_rise_samples = smp_edges;
        #(spi_half_period);
        spi_sclk = 1'b0;
        if (i == out_bits.size() - 1) break;
        if (i == spi_pause_bit) #(spi_pause_length);
        #(spi_mosi_delay);
        spi_mosi = out_bits[i + 1];
        #(spi_half_period - spi_mosi_delay);
      end
      #(spi_cs_rise);
      frame_cs_n = 1'b1;
      spi_mosi   = 1'b0;
      #(spi_cs_high);
      spi_reply_bits = in_bits;
      spi_replies++;
    end
  end

endmodule
