module bdm_spi (
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic        rst_n,
  output logic        spi_miso,
  output logic        wr_toggle,
  output logic [6:0]  wr_addr,
  output logic [15:0] wr_data,
  output logic        rd_toggle,
  output logic [6:0]  rd_addr,
  input  logic        rd_ack_toggle,
  input  logic [15:0] rd_data
);

  logic        frame_rst_n;
  logic [5:0]  edge_count;
  logic [7:0]  command;
  logic [14:0] data_shift;
  logic [15:0] miso_shift;
  logic        started;
  logic        discard;
  logic        ack_sync;
  logic        last_command_edge;
  logic        last_write_edge;
  logic        load_edge;
  logic        read_frame;
  logic        rd_pending;
  logic        rd_request;
  logic        rd_sent;

  assign frame_rst_n = rst_n & ~spi_cs_n;

  // edge n of the frame sees edge_count = n - 1
  assign last_command_edge = edge_count == 6'd7;
  assign load_edge = edge_count == 6'd15;
  assign last_write_edge = edge_count == 6'd23;
  assign read_frame = command[7];

  // a read sends its request only when the last one was answered, and returns data only for its own request,
  // since a single toggle cannot tell an old acknowledge from a new one once two requests are out
  assign rd_pending = ack_sync != rd_toggle;
  assign rd_request = last_command_edge && command[6] && !discard && !rd_pending;

  // frame logic
  always_ff @(posedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      edge_count <= '0;
    end else if (edge_count != 6'd32) begin
      edge_count <= edge_count + 6'd1;
    end
  end

  always_ff @(posedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      command <= '0;
    end else if (edge_count < 6'd8) begin
      command <= {command[6:0], spi_mosi};
    end
  end

  always_ff @(posedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      data_shift <= '0;
    end else if (edge_count >= 6'd8 && edge_count < 6'd23) begin
      data_shift <= {data_shift[13:0], spi_mosi};
    end
  end

  // miso leaves on the rising edge before the host samples it
  always_ff @(posedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso_shift <= '0;
    end else if (load_edge && read_frame) begin
      miso_shift <= (rd_sent && !rd_pending) ? rd_data : 16'h0000;
    end else begin
      miso_shift <= {miso_shift[14:0], 1'b0};
    end
  end

  assign spi_miso = miso_shift[15];

  always_ff @(posedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      rd_sent <= 1'b0;
    end else if (last_command_edge) begin
      rd_sent <= rd_request;
    end
  end

  // discard of a frame cut by rst_n
  always_ff @(posedge spi_sck or posedge spi_cs_n) begin
    if (spi_cs_n) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  always_ff @(posedge spi_sck or posedge spi_cs_n) begin
    if (spi_cs_n) begin
      discard <= 1'b0;
    end else if (started && edge_count == 6'd0) begin
      discard <= 1'b1;
    end
  end

  // crossings to clk
  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      rd_toggle <= 1'b0;
      rd_addr <= '0;
    end else if (rd_request) begin
      rd_toggle <= ~rd_toggle;
      rd_addr <= {command[5:0], spi_mosi};
    end
  end

  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      wr_toggle <= 1'b0;
      wr_addr <= '0;
      wr_data <= '0;
    end else if (last_write_edge && !read_frame && !discard) begin
      wr_toggle <= ~wr_toggle;
      wr_addr <= command[6:0];
      wr_data <= {data_shift, spi_mosi};
    end
  end

  bdm_sync u_ack_sync (
    .clk(spi_sck),
    .rst_n(rst_n),
    .d(rd_ack_toggle),
    .q(ack_sync)
  );

endmodule
