module lag_respray_control #(
  parameter int MEMBERS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [MEMBERS-1:0]      status_live,
  input  logic [MEMBERS-1:0]      status_ready,
  output logic [MEMBERS-1:0]      live,
  output logic [MEMBERS-1:0]      rejoin,
  output logic [MEMBERS-1:0]      resumed,

  input  logic [MEMBERS-1:0][8:0] write_pointer,
  input  logic [MEMBERS-1:0][8:0] ack_pointer,
  output logic                    move_valid,
  output logic [MEMBERS-1:0]      move_member,

  input  logic                    captured,
  input  logic [2:0]              queue_count,
  output logic                    queue_start,
  output logic                    queue_cancel,
  output logic                    queue_discard,
  output logic [MEMBERS-1:0]      request,
  output logic [7:0]              address,
  output logic [MEMBERS-1:0]      done,
  output logic [MEMBERS-1:0]      resume,

  output logic [MEMBERS-1:0]      waiting,
  output logic                    active,
  output logic [2:0]              current_member,
  output logic [MEMBERS-1:0][7:0] latency
);

  localparam logic [2:0] WRITE_DRAIN_CYCLES = 3'd7;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    MOVE,
    READ,
    FINISH,
    DISCARD
  } state_t;

  state_t             state;
  logic [MEMBERS-1:0] current;
  logic [MEMBERS-1:0] failed;

  // hub view of member health
  logic [MEMBERS-1:0] resuming;

  assign failed = live & ~status_live;
  assign rejoin = status_live & ~live & ~resuming;
  assign resumed = status_live & ~live & resuming;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
    end else begin
      live <= status_live;
    end
  end

  // Failure order is kept as an age matrix, so several members failing in one
  // cycle queue by member number behind every member that failed earlier.
  logic [MEMBERS-1:0][MEMBERS-1:0] older;
  logic [MEMBERS-1:0]              oldest;

  always_comb begin
    for (int i = 0; i < MEMBERS; i++) begin
      oldest[i] = waiting[i];
      for (int j = 0; j < MEMBERS; j++) begin
        if (j != i && waiting[j] && older[j][i]) begin
          oldest[i] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= '0;
    end else begin
      for (int i = 0; i < MEMBERS; i++) begin
        for (int j = 0; j < MEMBERS; j++) begin
          if (failed[i] && failed[j]) begin
            older[j][i] <= j < i;
          end else if (failed[i]) begin
            older[j][i] <= waiting[j];
          end else if (failed[j]) begin
            older[j][i] <= 1'b0;
          end
        end
      end
    end
  end

  // With no member live, re-spray cannot go on and no failed member can end
  // its own, so the oldest waiting member that reports ready is told to resend
  // its own entries instead. Its queued copies are cancelled, and reads still
  // in flight for it are discarded on return. A second resume waits until the
  // first member shows live.
  logic [MEMBERS-1:0] candidate;
  logic [MEMBERS-1:0] resume_member;
  logic [MEMBERS-1:0] resume_grant;
  logic               resume_valid;
  logic               resume_current;

  assign candidate = waiting & status_ready;

  always_comb begin
    for (int i = 0; i < MEMBERS; i++) begin
      resume_member[i] = candidate[i];
      for (int j = 0; j < MEMBERS; j++) begin
        if (j != i && candidate[j] && older[j][i]) begin
          resume_member[i] = 1'b0;
        end
      end
    end
  end

  assign resume_valid = !(|(live | status_live | resuming)) && |candidate;
  assign resume_grant = resume_valid ? resume_member : '0;
  assign resume_current = state != IDLE && (current & resume_grant) != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resuming <= '0;
      resume <= '0;
    end else begin
      resuming <= (resuming & ~status_live) | resume_grant;
      resume <= resume_grant;
    end
  end

  // one member at a time: settle, move pools, read unacknowledged entries
  logic [2:0] settle_count;
  logic [8:0] read_pointer;
  logic [8:0] end_pointer;
  logic [2:0] outstanding;
  logic       issue;
  logic       any_live;

  assign any_live = |live;
  assign issue = state == READ && read_pointer != end_pointer && any_live && 4'(outstanding) + 4'(queue_count) < 4'd4;
  assign move_valid = state == MOVE;
  assign move_member = current;
  assign active = state != IDLE;

  // The queue's own-entry count restarts when the next member is chosen, not
  // at MOVE, because a resume in the settle wait would otherwise cancel copies
  // left by the member before it, whose re-spray has already ended.
  assign queue_start = state == IDLE && |waiting && !resume_valid;
  assign queue_cancel = resume_current;
  assign queue_discard = resume_current || state == DISCARD;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      current <= '0;
      waiting <= '0;
      settle_count <= '0;
      outstanding <= '0;
      request <= '0;
      done <= '0;
    end else begin
      request <= issue ? current : '0;
      done <= '0;
      outstanding <= outstanding + 3'(issue) - 3'(captured);
      waiting <= (waiting | failed) & ~resume_grant;
      case (state)
        IDLE: begin
          if (|waiting && !resume_valid) begin
            current <= oldest;
            settle_count <= '0;
            state <= SETTLE;
          end
        end
        SETTLE: begin
          settle_count <= settle_count + 3'd1;
          if (settle_count == WRITE_DRAIN_CYCLES) begin
            state <= MOVE;
          end
        end
        MOVE: begin
          state <= READ;
        end
        READ: begin
          if (read_pointer == end_pointer && outstanding == 3'd0) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          done <= current;
          waiting <= (waiting | failed) & ~current & ~resume_grant;
          state <= IDLE;
        end
        DISCARD: begin
          if (outstanding == 3'd0) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (resume_current) begin
        done <= '0;
        state <= DISCARD;
      end
    end
  end

  // read range from the mirrors, which stay still while the member is failed
  logic [8:0] selected_write;
  logic [8:0] selected_ack;

  always_comb begin
    selected_write = '0;
    selected_ack = '0;
    for (int m = 0; m < MEMBERS; m++) begin
      selected_write = selected_write | (current[m] ? write_pointer[m] : 9'd0);
      selected_ack = selected_ack | (current[m] ? ack_pointer[m] : 9'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (state == MOVE) begin
      read_pointer <= selected_ack;
      end_pointer <= selected_write;
    end else if (issue) begin
      read_pointer <= read_pointer + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      address <= read_pointer[7:0];
    end
  end

  // read latency, measured on a request issued with nothing in flight
  logic       measuring;
  logic [3:0] elapsed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      measuring <= 1'b0;
      elapsed <= '0;
      latency <= '0;
    end else begin
      if (|request && !measuring && outstanding == 3'd1) begin
        measuring <= 1'b1;
        elapsed <= 4'd1;
      end else if (measuring && captured) begin
        measuring <= 1'b0;
        for (int m = 0; m < MEMBERS; m++) begin
          if (current[m]) begin
            latency[m] <= 8'(elapsed);
          end
        end
      end else if (measuring && elapsed != 4'd15) begin
        elapsed <= elapsed + 4'd1;
      end
    end
  end

  always_comb begin
    current_member = '0;
    for (int m = 0; m < MEMBERS; m++) begin
      if (current[m]) begin
        current_member = 3'(m);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((current & (current - 1'b1)) == '0);
      assert (4'(outstanding) + 4'(queue_count) <= 4'd4);
      assert (!captured || outstanding != 3'd0);
      assert ((rejoin & waiting) == '0);
      assert (state == IDLE || state == DISCARD || (current & live) == '0);
      assert (!resume_valid || (live | status_live) == '0);
      assert ((resume_member & (resume_member - 1'b1)) == '0);
      assert ((resuming & waiting) == '0);
      assert (!queue_cancel || !issue);
      assert (state != IDLE || outstanding == 3'd0);
      assert (state != READ || 9'(end_pointer - read_pointer) <= 9'd256);
    end
  end

endmodule
