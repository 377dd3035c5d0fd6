// Configuration, command and status registers behind the AHB-Lite slave.
module afd_ahb_registers
  import afd_pkg::*;
  import afd_top_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,

  input  logic [9:0]  request_address,
  input  logic        request_write,
  output logic        request_refused,
  input  logic        write_valid,
  input  logic [9:0]  data_address,
  input  logic [19:0] write_data,
  output logic [31:0] read_data,

  input  logic        core_in_reset,
  output config_t     registers,
  output logic        commit_start,
  input  logic        commit_busy,
  input  logic        commit_abort,
  output logic        snapshot_start,
  input  logic        snapshot_busy,
  input  logic        snapshot_abort,
  input  snapshot_t   snapshot
);

  logic request_low;
  logic request_class;
  logic request_drops;
  logic request_mapped;
  logic request_read_only;
  logic commit_pending;
  logic snapshot_pending;
  logic commit_blocked;
  logic snapshot_blocked;

  logic       write_commit;
  logic       write_snapshot;
  logic       commit_late;
  logic       snapshot_late;
  logic       commit_aborted;
  logic       snapshot_aborted;
  logic [5:0] interval_written;

  logic [9:0] class_offset;
  logic [2:0] read_class;
  logic [2:0] read_slice;
  logic [4:0] status;

  // ADDRESS DECODE
  // Class registers sit at 0x040 + 16c + {0, 4, 8}, and the word at 0x04C + 16c is a hole.
  assign request_low = request_address <= REG_PROBE_DEPTH;
  assign request_class = request_address >= REG_CLASS_BASE
                      && request_address < REG_CLASS_BASE + 10'(4 * CLASSES)
                      && request_address[1:0] != 2'b11;
  assign request_drops = request_address >= REG_DROPS_BASE
                      && request_address < REG_DROPS_BASE + 10'(2 * SLICES);
  assign request_mapped = request_low || request_class || request_drops;
  assign request_read_only = request_drops || (request_address >= REG_STATUS && request_address <= REG_PROBE_DEPTH);

  // A command in its data phase blocks the next one before its handshake has started.
  assign commit_pending = write_valid && data_address == REG_COMMIT && write_data[0];
  assign snapshot_pending = write_valid && data_address == REG_SNAPSHOT && write_data[0];
  assign commit_blocked = commit_busy || commit_pending || core_in_reset;
  assign snapshot_blocked = snapshot_busy || snapshot_pending || core_in_reset;

  always_comb begin
    request_refused = !request_mapped;
    if (request_write) begin
      if (request_read_only) begin
        request_refused = 1'b1;
      end
      if (request_address == REG_COMMIT && commit_blocked) begin
        request_refused = 1'b1;
      end
      if (request_address == REG_SNAPSHOT && snapshot_blocked) begin
        request_refused = 1'b1;
      end
    end
  end

  // COMMANDS
  // The core reset can rise between the address phase and the write, which then
  // counts as an aborted command.
  assign write_commit = write_valid && data_address == REG_COMMIT && write_data[0];
  assign write_snapshot = write_valid && data_address == REG_SNAPSHOT && write_data[0];
  assign commit_start = write_commit && !core_in_reset;
  assign snapshot_start = write_snapshot && !core_in_reset;
  assign commit_late = write_commit && core_in_reset;
  assign snapshot_late = write_snapshot && core_in_reset;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      commit_aborted <= 1'b0;
      snapshot_aborted <= 1'b0;
    end else begin
      if (commit_abort || commit_late) begin
        commit_aborted <= 1'b1;
      end else if (commit_start) begin
        commit_aborted <= 1'b0;
      end
      if (snapshot_abort || snapshot_late) begin
        snapshot_aborted <= 1'b1;
      end else if (snapshot_start) begin
        snapshot_aborted <= 1'b0;
      end
    end
  end

  // CONFIGURATION REGISTERS
  always_comb begin
    if (write_data[5:0] < INTERVAL_MIN) begin
      interval_written = INTERVAL_MIN;
    end else if (write_data[5:0] > INTERVAL_MAX) begin
      interval_written = INTERVAL_MAX;
    end else begin
      interval_written = write_data[5:0];
    end
  end

  assign class_offset = data_address - REG_CLASS_BASE;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      registers <= CONFIG_RESET;
    end else if (write_valid) begin
      case (data_address)
        REG_CONTROL:  registers.drop_enable <= write_data[0];
        REG_INTERVAL: registers.interval <= interval_written;
        REG_FAIR_MIN: registers.step.fair_min <= write_data[FAIR_W-1:0];
        REG_FAIR_MAX: registers.step.fair_max <= write_data[FAIR_W-1:0];
        REG_PROBE:    registers.step.probe_queue <= write_data[QUEUE_ID_W-1:0];
        default: begin
          for (int c = 0; c < CLASSES; c++) begin
            if (class_offset == 10'(4 * c)) begin
              registers.step.gain_a[c] <= write_data[GAIN_W-1:0];
            end
            if (class_offset == 10'(4 * c + 1)) begin
              registers.step.gain_b[c] <= write_data[GAIN_W-1:0];
            end
            if (class_offset == 10'(4 * c + 2)) begin
              registers.step.qref[c] <= write_data[DEPTH_W-1:0];
            end
          end
        end
      endcase
    end
  end

  // READ DATA
  assign read_class = class_offset[4:2];
  assign read_slice = data_address[3:1];
  assign status = {snapshot_aborted, commit_aborted, core_in_reset, snapshot_busy, commit_busy};

  always_comb begin
    read_data = '0;
    if (data_address >= REG_DROPS_BASE) begin
      if (data_address[0]) begin
        read_data = snapshot.drops[read_slice][63:32];
      end else begin
        read_data = snapshot.drops[read_slice][31:0];
      end
    end else if (data_address >= REG_CLASS_BASE) begin
      case (class_offset[1:0])
        2'd0:    read_data = 32'(registers.step.gain_a[read_class]);
        2'd1:    read_data = 32'(registers.step.gain_b[read_class]);
        2'd2:    read_data = 32'(registers.step.qref[read_class]);
        default: read_data = '0;
      endcase
    end else begin
      case (data_address)
        REG_CONTROL:     read_data = 32'(registers.drop_enable);
        REG_INTERVAL:    read_data = 32'(registers.interval);
        REG_FAIR_MIN:    read_data = 32'(registers.step.fair_min);
        REG_FAIR_MAX:    read_data = 32'(registers.step.fair_max);
        REG_PROBE:       read_data = 32'(registers.step.probe_queue);
        REG_STATUS:      read_data = 32'(status);
        REG_OVERRUNS:    read_data = snapshot.overruns;
        REG_PROBE_SHARE: read_data = 32'(snapshot.probe_share);
        REG_PROBE_DEPTH: read_data = 32'(snapshot.probe_depth);
        default:         read_data = '0;
      endcase
    end
  end

endmodule
