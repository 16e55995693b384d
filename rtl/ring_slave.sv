// ------------------------------------------------------------------
// ring_slave.sv
// Register-ring slave with its clock-domain crossings
// ------------------------------------------------------------------

module ring_slave #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  output logic        cfg_halt,
  output logic [3:0]  cfg_shift,
  output logic [15:0] cfg_k1,
  output logic [15:0] cfg_k2,
  output logic [31:0] cfg_upper,
  output logic [31:0] cfg_lower,
  output logic [15:0] cfg_dwell,
  output logic [31:0] cfg_nf_start,
  output logic [7:0]  cfg_noise_code,
  output logic        config_update,
  output logic        config_restart,
  output logic        config_nf_init,
  input  logic        init_busy,
  input  logic        pipeline_idle,
  input  logic        halted,
  input  logic [3:0]  running_count,
  input  logic [15:0] epoch_number,
  input  logic [31:0] void_count,
  input  logic [31:0] drop_count,
  input  logic [9:0]  active_count,
  output logic        mem_request,
  output logic        mem_write,
  output logic [2:0]  mem_select,
  output logic [7:0]  mem_address,
  output logic [63:0] mem_write_data,
  input  logic        mem_done,
  input  logic        mem_refused,
  input  logic [63:0] mem_read_data
);

  // Ring-side registers
  logic        ring_halt;
  logic [3:0]  ring_shift;
  logic [31:0] ring_gains;
  logic [31:0] ring_upper;
  logic [31:0] ring_lower;
  logic [15:0] ring_dwell;
  logic [31:0] ring_nf_start;
  logic [7:0]  ring_noise_code;
  logic        config_written;
  logic        command_restart;
  logic        command_nf_init;
  logic [31:0] ring_status_word;
  logic [31:0] ring_void_count;
  logic [31:0] ring_drop_count;
  logic [9:0]  ring_active_count;
  logic        access_start;
  logic        access_start_write;
  logic [10:0] access_addr;
  logic [63:0] access_wdata;
  logic        access_busy;
  logic        access_done;
  logic        access_refused;
  logic [63:0] access_rdata;

  ring_registers #(
    .LANES (LANES)
  ) u_registers (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .control_halt    (ring_halt),
    .control_shift   (ring_shift),
    .gains           (ring_gains),
    .upper           (ring_upper),
    .lower           (ring_lower),
    .dwell           (ring_dwell),
    .nf_start        (ring_nf_start),
    .noise_code      (ring_noise_code),
    .config_written  (config_written),
    .command_restart (command_restart),
    .command_nf_init (command_nf_init),
    .status_word     (ring_status_word),
    .void_count      (ring_void_count),
    .drop_count      (ring_drop_count),
    .active_count    (ring_active_count),
    .mem_start       (access_start),
    .mem_start_write (access_start_write),
    .mem_addr        (access_addr),
    .mem_wdata       (access_wdata),
    .mem_busy        (access_busy),
    .mem_done        (access_done),
    .mem_refused     (access_refused),
    .mem_rdata       (access_rdata)
  );

  // ----------------------------------------------------------------
  // Settle time after a compute reset
  // ----------------------------------------------------------------

  // A compute reset clears the compute side's half of each handshake,
  // but the ring side's synchronizers can still show its request or
  // acknowledge for two ring cycles and take the status word or an
  // answer then. The compute side starts no status snapshot and takes
  // no memory access until SETTLE_CYCLES clk cycles after the reset,
  // three ring periods at 6.25 ns and more at 7.30 ns, so the data
  // registers of both crossings stay unchanged until the ring side can
  // no longer be taking them (specification, section 9.2).
  localparam int SETTLE_CYCLES = 24;

  logic [4:0] settle_count;
  logic       compute_settled;
  logic       settle_clk;

  assign compute_settled = (settle_count == 5'(SETTLE_CYCLES));

  clock_gate u_settle_gate (
    .clk         (clk),
    .enable      (!compute_settled),
    .test_enable (scan_en),
    .gated_clk   (settle_clk)
  );

  always_ff @(posedge settle_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else begin
      settle_count <= settle_count + 5'd1;
    end
  end

  config_transfer u_config_transfer (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .ring_halt       (ring_halt),
    .ring_shift      (ring_shift),
    .ring_gains      (ring_gains),
    .ring_upper      (ring_upper),
    .ring_lower      (ring_lower),
    .ring_dwell      (ring_dwell),
    .ring_nf_start   (ring_nf_start),
    .ring_noise_code (ring_noise_code),
    .config_written  (config_written),
    .command_restart (command_restart),
    .command_nf_init (command_nf_init),
    .cfg_halt        (cfg_halt),
    .cfg_shift       (cfg_shift),
    .cfg_k1          (cfg_k1),
    .cfg_k2          (cfg_k2),
    .cfg_upper       (cfg_upper),
    .cfg_lower       (cfg_lower),
    .cfg_dwell       (cfg_dwell),
    .cfg_nf_start    (cfg_nf_start),
    .cfg_noise_code  (cfg_noise_code),
    .config_update   (config_update),
    .config_restart  (config_restart),
    .config_nf_init  (config_nf_init)
  );

  status_snapshot u_status_snapshot (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .scan_en           (scan_en),
    .compute_settled   (compute_settled),
    .init_busy         (init_busy),
    .pipeline_idle     (pipeline_idle),
    .halted            (halted),
    .running_count     (running_count),
    .epoch_number      (epoch_number),
    .void_count        (void_count),
    .drop_count        (drop_count),
    .active_count      (active_count),
    .ring_status_word  (ring_status_word),
    .ring_void_count   (ring_void_count),
    .ring_drop_count   (ring_drop_count),
    .ring_active_count (ring_active_count)
  );

  memory_access_crossing u_memory_access (
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_n),
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .compute_settled      (compute_settled),
    .mem_start            (access_start),
    .mem_start_write      (access_start_write),
    .mem_addr             (access_addr),
    .mem_wdata            (access_wdata),
    .mem_busy             (access_busy),
    .mem_done             (access_done),
    .mem_refused          (access_refused),
    .mem_rdata            (access_rdata),
    .mem_request          (mem_request),
    .mem_write            (mem_write),
    .mem_select           (mem_select),
    .mem_address          (mem_address),
    .mem_write_data       (mem_write_data),
    .mem_complete         (mem_done),
    .mem_complete_refused (mem_refused),
    .mem_complete_data    (mem_read_data)
  );

endmodule
