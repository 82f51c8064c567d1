// Result buffer

module result_buffer (
  input  wire        clk,
  input  wire        rst,

  input  wire        reserve,
  input  wire [3:0]  reserve_index,
  input  wire        reserve_empty,
  input  wire [6:0]  reserve_user,
  input  wire [15:0] reserve_noise,
  input  wire        reserve_first,
  input  wire        reserve_last,
  input  wire [5:0]  reserve_count,
  input  wire [3:0]  reserve_exponent,
  output wire [9:0]  entry_free,

  input  wire        fin_valid,
  input  wire [3:0]  fin_index,
  input  wire [16:0] fin_norm0,
  input  wire [16:0] fin_norm1,
  input  wire [16:0] fin_norm2,
  input  wire [16:0] fin_norm3,
  input  wire [4:0]  fin_shift01,
  input  wire [4:0]  fin_shift23,

  input  wire        drain_valid,
  input  wire [3:0]  drain_index,
  input  wire        drain_word,
  input  wire [63:0] drain_col0,
  input  wire [63:0] drain_col1,
  input  wire [63:0] drain_col2,
  input  wire [63:0] drain_col3,

  input  wire        retire,
  output wire        head_reserved,
  output wire        head_empty,
  output wire        head_complete,
  output wire [6:0]  head_user,
  output wire        head_first,
  output wire        head_last,
  output wire [5:0]  head_count,
  output wire [15:0] head_noise,
  output wire [3:0]  head_exponent,
  output wire [16:0] head_norm0,
  output wire [16:0] head_norm1,
  output wire [16:0] head_norm2,
  output wire [16:0] head_norm3,
  output wire [4:0]  head_shift01,
  output wire [4:0]  head_shift23,
  output wire [5:0]  head_order,
  output wire [27:0] head_energy1,
  output wire [31:0] head_energy2,
  output wire [31:0] head_energy3
);

  // entry state
  reg [9:0]  reserved;
  reg [9:0]  sorted;
  reg [9:0]  low_done;
  reg [9:0]  high_done;
  reg [3:0]  head;
  reg [3:0]  head_for_header;
  reg [3:0]  head_for_norms;
  reg [3:0]  head_for_low;
  reg [3:0]  head_for_high;

  // entry contents
  reg [35:0] header [0:9];
  reg [77:0] norms [0:9];
  reg [5:0]  order [0:9];
  reg [45:0] energy_low [0:9];
  reg [45:0] energy_high [0:9];

  // sort of the final norms
  wire        norm_valid;
  wire [3:0]  norm_index;
  wire [16:0] norm0;
  wire [16:0] norm1;
  wire [16:0] norm2;
  wire [16:0] norm3;
  wire [4:0]  shift01;
  wire [4:0]  shift23;
  wire        order_valid;
  wire [3:0]  order_index;
  wire [5:0]  order_columns;

  column_sort u_sort (
    .clk        (clk),
    .rst        (rst),
    .fin_valid  (fin_valid),
    .fin_index  (fin_index),
    .fin_norm0  (fin_norm0),
    .fin_norm1  (fin_norm1),
    .fin_norm2  (fin_norm2),
    .fin_norm3  (fin_norm3),
    .fin_shift01(fin_shift01),
    .fin_shift23(fin_shift23),
    .norm_valid (norm_valid),
    .norm_index (norm_index),
    .norm0      (norm0),
    .norm1      (norm1),
    .norm2      (norm2),
    .norm3      (norm3),
    .shift01    (shift01),
    .shift23    (shift23),
    .order_valid(order_valid),
    .order_index(order_index),
    .order      (order_columns)
  );

  // Look up the sorted columns of a drained entry. The order written in
  // this cycle is passed straight on, so a V word may follow its norms by
  // two cycles.
  wire        order_bypass = order_valid && (order_index == drain_index);
  wire [5:0]  drain_order = order_bypass ? order_columns : order[drain_index];

  // energies from the drained V
  wire        energy_valid;
  wire [3:0]  energy_index;
  wire        energy_word;
  wire [45:0] energy;

  port_energy u_energy (
    .clk         (clk),
    .rst         (rst),
    .drain_valid (drain_valid),
    .drain_index (drain_index),
    .drain_word  (drain_word),
    .drain_col0  (drain_col0),
    .drain_col1  (drain_col1),
    .drain_col2  (drain_col2),
    .drain_col3  (drain_col3),
    .drain_order (drain_order),
    .energy_valid(energy_valid),
    .energy_index(energy_index),
    .energy_word (energy_word),
    .energy      (energy)
  );

  // write the entry fields
  always @(posedge clk) begin
    if (reserve) begin
      header[reserve_index] <= {reserve_empty, reserve_user, reserve_first, reserve_last,
                                reserve_count, reserve_noise, reserve_exponent};
    end
    if (norm_valid) begin
      norms[norm_index] <= {shift23, shift01, norm3, norm2, norm1, norm0};
    end
    if (order_valid) begin
      order[order_index] <= order_columns;
    end
    if (energy_valid && !energy_word) begin
      energy_low[energy_index] <= energy;
    end
    if (energy_valid && energy_word) begin
      energy_high[energy_index] <= energy;
    end
  end

  // Track each entry from reservation to retirement. An entry counts as
  // sorted and drained when its results are written, not when they arrive.
  wire [9:0] head_select = 10'd1 << head;
  wire [9:0] reserve_select = reserve ? (10'd1 << reserve_index) : 10'd0;
  wire [9:0] order_select = order_valid ? (10'd1 << order_index) : 10'd0;
  wire [9:0] low_select = (energy_valid && !energy_word) ? (10'd1 << energy_index) : 10'd0;
  wire [9:0] high_select = (energy_valid && energy_word) ? (10'd1 << energy_index) : 10'd0;
  wire [9:0] retire_select = retire ? head_select : 10'd0;

  always @(posedge clk) begin
    if (rst) begin
      reserved <= 10'd0;
      sorted <= 10'd0;
      low_done <= 10'd0;
      high_done <= 10'd0;
    end else begin
      reserved <= (reserved | reserve_select) & ~retire_select;
      sorted <= (sorted | order_select) & ~retire_select;
      low_done <= (low_done | low_select) & ~retire_select;
      high_done <= (high_done | high_select) & ~retire_select;
    end
  end

  // Retire in sequence order. The head entry is read through 10-way
  // selects over 200 bits, too much load for one set of pointer flops, so
  // each group of fields has its own copy of the pointer. The keep
  // attribute stops synthesis from merging the copies.
  wire [3:0] head_next = (head == 4'd9) ? 4'd0 : head + 4'd1;

  (* keep *)
  always @(posedge clk) begin
    if (rst) begin
      head <= 4'd0;
      head_for_header <= 4'd0;
      head_for_norms <= 4'd0;
      head_for_low <= 4'd0;
      head_for_high <= 4'd0;
    end else if (retire) begin
      head <= head_next;
      head_for_header <= head_next;
      head_for_norms <= head_next;
      head_for_low <= head_next;
      head_for_high <= head_next;
    end
  end

  assign entry_free = ~reserved;

  // read the head entry
  wire [35:0] head_header = header[head_for_header];
  wire [77:0] head_norms = norms[head_for_norms];
  wire [45:0] head_low = energy_low[head_for_low];
  wire [45:0] head_high = energy_high[head_for_high];

  assign head_reserved = reserved[head];
  assign head_empty = head_header[35];
  assign head_complete = sorted[head] && low_done[head] && high_done[head];
  assign head_user = head_header[34:28];
  assign head_first = head_header[27];
  assign head_last = head_header[26];
  assign head_count = head_header[25:20];
  assign head_noise = head_header[19:4];
  assign head_exponent = head_header[3:0];
  assign head_norm0 = head_norms[16:0];
  assign head_norm1 = head_norms[33:17];
  assign head_norm2 = head_norms[50:34];
  assign head_norm3 = head_norms[67:51];
  assign head_shift01 = head_norms[72:68];
  assign head_shift23 = head_norms[77:73];
  assign head_order = order[head];
  assign head_energy1 = {head_high[13:0], head_low[13:0]};
  assign head_energy2 = {head_high[29:14], head_low[29:14]};
  assign head_energy3 = {head_high[45:30], head_low[45:30]};

  // Each entry that is not empty is sorted once and gets each V word once
  // before it retires, and an empty entry gets neither. A second capture
  // shows up when its result is written over a finished one.
  wire fin_empty = header[fin_index][35];
  wire drain_empty = header[drain_index][35];
  wire order_empty = header[order_index][35];
  wire energy_empty = header[energy_index][35];

  always @(posedge clk) begin
    if (!rst) begin
      if (reserve) assert (reserve_index < 4'd10 && !reserved[reserve_index]) else $error("selection: entry %0d reserved twice", reserve_index);
      if (fin_valid) assert (reserved[fin_index] && !fin_empty) else $error("selection: norms for entry %0d, which is free or empty", fin_index);
      if (drain_valid) assert (reserved[drain_index] && !drain_empty) else $error("selection: V word for entry %0d, which is free or empty", drain_index);
      if (drain_valid) assert (sorted[drain_index] || order_bypass) else $error("selection: V word for entry %0d before its norms were sorted", drain_index);
      if (order_valid) assert (!sorted[order_index] && !order_empty) else $error("selection: second set of norms for entry %0d", order_index);
      if (energy_valid && !energy_word) assert (!low_done[energy_index] && !energy_empty) else $error("selection: second V word 4 for entry %0d", energy_index);
      if (energy_valid && energy_word) assert (!high_done[energy_index] && !energy_empty) else $error("selection: second V word 5 for entry %0d", energy_index);
      if (retire) assert (head_reserved && (head_empty ? !(sorted[head] || low_done[head] || high_done[head]) : head_complete)) else $error("selection: entry %0d retired without exactly its results", head);
      assert (head_for_header == head && head_for_norms == head && head_for_low == head && head_for_high == head) else $error("selection: head pointer copies differ");
    end
  end

endmodule
