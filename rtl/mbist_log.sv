module mbist_log (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         rst_n,
  input  logic         run_start,
  input  logic [3:0]   log_valid,
  input  logic [255:0] log_record,
  input  logic [9:0]   read_ptr_gray,
  input  logic         apb_ready,
  output logic [9:0]   write_ptr_gray,
  output logic [63:0]  drop_count,
  output logic         idle,
  input  logic         read_clk,
  input  logic         read_enable,
  input  logic [8:0]   read_addr,
  output logic [63:0]  read_data
);

  // record bits 63:47 are zero by format and are not stored
  localparam int RecordBits = 47;

  logic [RecordBits-1:0]           buffer_entry [8];
  logic [3:0]                      buffer_write_slot;
  logic [3:0]                      buffer_read_slot;
  logic [7:0]                      buffer_fill;
  logic [3:0]                      buffer_full;
  logic [3:0]                      pending;
  logic [3:0]                      accept;
  logic [3:0]                      drop;
  logic [3:0]                      flush;
  logic [3:0]                      pop;

  logic [9:0]                      write_ptr;
  logic [9:0]                      read_ptr;
  logic [9:0]                      read_ptr_synced;
  logic [9:0]                      read_ptr_binary;
  logic [9:0]                      read_ptr_next;
  logic [9:0]                      held_next;
  logic                            log_full;

  logic [1:0]                      last_grant;
  logic [1:0]                      grant;
  logic                            grant_valid;
  logic [1:0]                      candidate;

  logic                            write_enable;
  logic [8:0]                      write_addr;
  logic [RecordBits-1:0]           write_data;

  // read pointer from the apb domain
  mbist_sync #(
    .STAGES (3),
    .WIDTH  (10)
  ) u_read_ptr_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_ptr_gray),
    .q     (read_ptr_synced)
  );

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      read_ptr_binary[i] = ^(read_ptr_synced >> i);
    end
  end

  // hold the last pointer seen while the apb domain is not ready
  assign read_ptr_next = apb_ready ? read_ptr_binary : read_ptr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
    end else begin
      read_ptr <= read_ptr_next;
    end
  end

  // full flag for the next cycle, registered to keep the subtraction out of the arbiter path
  assign held_next = write_ptr - read_ptr_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_full <= 1'b0;
    end else begin
      log_full <= held_next[9] | (grant_valid & (held_next[8:0] == 9'h1FF));
    end
  end

  // per bus buffers. A buffered record that meets a full log is dropped in a cycle without an offer
  // from its bus, because the run end waits for empty buffers and software reads the log only after it.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      buffer_full[b] = buffer_fill[2*b+1];
      pending[b] = (buffer_fill[2*b +: 2] != 2'd0);
      accept[b] = log_valid[b] & ~buffer_full[b] & ~log_full;
      drop[b] = log_valid[b] & (buffer_full[b] | log_full);
      flush[b] = pending[b] & log_full & ~log_valid[b];
      pop[b] = (grant_valid & (grant == 2'(b))) | flush[b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write_slot <= '0;
      buffer_read_slot <= '0;
      buffer_fill <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (accept[b]) begin
          buffer_write_slot[b] <= ~buffer_write_slot[b];
        end
        if (pop[b]) begin
          buffer_read_slot[b] <= ~buffer_read_slot[b];
        end
        if (accept[b] & ~pop[b]) begin
          buffer_fill[2*b +: 2] <= buffer_fill[2*b +: 2] + 2'd1;
        end else if (pop[b] & ~accept[b]) begin
          buffer_fill[2*b +: 2] <= buffer_fill[2*b +: 2] - 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (accept[b]) begin
        buffer_entry[2*b+buffer_write_slot[b]] <= log_record[64*b +: RecordBits];
      end
    end
  end

  // no record offered or buffered
  assign idle = ~|pending & ~|log_valid;

  // round robin, one record a cycle while the log has room
  always_comb begin
    grant = last_grant;
    grant_valid = 1'b0;
    for (int k = 1; k <= 4; k++) begin
      candidate = last_grant + 2'(k);
      if (!grant_valid && pending[candidate] && !log_full) begin
        grant = candidate;
        grant_valid = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
      write_ptr <= '0;
      write_enable <= 1'b0;
    end else begin
      write_enable <= grant_valid;
      if (grant_valid) begin
        last_grant <= grant;
        write_ptr <= write_ptr + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      write_addr <= write_ptr[8:0];
      write_data <= buffer_entry[{grant, buffer_read_slot[grant]}];
    end
  end

  // the pointer moves on in the cycle of the macro write, so the apb side reads only written entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_gray <= '0;
    end else begin
      write_ptr_gray <= write_ptr ^ (write_ptr >> 1);
    end
  end

  // drop counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (run_start) begin
          drop_count[16*b +: 16] <= '0;
        end else if ((drop[b] | flush[b]) && drop_count[16*b +: 16] != 16'hFFFF) begin
          drop_count[16*b +: 16] <= drop_count[16*b +: 16] + 16'd1;
        end
      end
    end
  end

  // log macros
  mbist_sram_2p_512x32 u_log_lo (
    .scan_mode    (scan_mode),
    .write_clk    (clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[31:0]),
    .read_clk     (read_clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data[31:0])
  );

  mbist_sram_2p_512x32 u_log_hi (
    .scan_mode    (scan_mode),
    .write_clk    (clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   ({{(64-RecordBits){1'b0}}, write_data[RecordBits-1:32]}),
    .read_clk     (read_clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data[63:32])
  );

endmodule
