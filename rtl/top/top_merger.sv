// Stream merger
module top_merger (
  input  logic                      clk,
  input  logic [3:0]                participate,
  input  logic [3:0]                participate_next,
  input  logic [3:0][2:0]           held,
  input  logic [3:0][2:0]           head,
  input  logic [3:0][2:0]           visible,
  input  logic [3:0][2:0][23:0]     entry_time,
  input  logic [3:0][23:0]          floor_time,
  input  logic [3:0]                arrival_word,
  input  logic [3:0]                arrival_any,
  input  logic [3:0][23:0]          arrival_time,
  input  logic [3:0][2:0]           arrival_entry,
  input  logic [3:0]                free_lanes,
  input  logic                      reset_epoch_next,
  input  logic                      wrap_epoch_next,
  output logic [3:0][2:0]           take,
  output logic [3:0][2:0][1:0]      rank,
  output logic [3:0]                eligible_count,
  output logic                      wrap_clear
);

  logic [53:0]  order;
  wire  [53:0]  order_next;
  logic [35:0]  below;
  wire  [35:0]  below_next;
  logic [11:0]  bounded;
  wire  [11:0]  bounded_next;
  logic [11:0]  held_back;
  wire  [11:0]  held_back_next;
  wire  [11:0]  write;
  wire  [11:0]  eligible;
  wire  [3:0][3:0] eligible_part;
  wire  [3:0]   pre_wrap_held;

  // Return first <= second for stream times within 2^23 of each other
  function automatic logic at_or_before(input logic [23:0] first, input logic [23:0] second);
    return (second - first) < 24'h800000;
  endfunction

  // Return first < second for stream times within 2^23 of each other
  function automatic logic strictly_before(input logic [23:0] first, input logic [23:0] second);
    return ((second - first) < 24'h800000) & (second != first);
  endfunction

  // Count the set bits of three as a thermometer, bit k meaning more than k
  function automatic logic [3:0] count_three(input logic [2:0] bits);
    return {2'b00, (bits[0] & bits[1]) | (bits[1] & bits[2]) | (bits[0] & bits[2]), |bits};
  endfunction

  // Add two thermometer counts, saturating at four
  function automatic logic [3:0] merge_counts(input logic [3:0] first, input logic [3:0] second);
    logic [4:0] first_full;
    logic [4:0] second_full;
    logic [3:0] result;
    first_full = {first, 1'b1};
    second_full = {second, 1'b1};
    for (int count = 1; count <= 4; count++) begin
      result[count - 1] = 1'b0;
      for (int part = 0; part <= count; part++) begin
        result[count - 1] = result[count - 1] | (first_full[part] & second_full[count - part]);
      end
    end
    return result;
  endfunction

  // Mark the entries that take a word at the next edge
  for (genvar sub = 0; sub < 4; sub++) begin : g_write
    for (genvar entry = 0; entry < 3; entry++) begin : g_entry
      assign write[3 * sub + entry] = arrival_word[sub] & arrival_entry[sub][entry];
    end
  end

  // Order the entries of every pair of subchannels as they will stand after the edge, one bit per pair saying that the lower subchannel's entry goes first
  for (genvar low = 0; low < 4; low++) begin : g_order_low
    for (genvar high = low + 1; high < 4; high++) begin : g_order_high
      for (genvar low_entry = 0; low_entry < 3; low_entry++) begin : g_order_first
        for (genvar high_entry = 0; high_entry < 3; high_entry++) begin : g_order
          localparam int Pair = 9 * (4 * low + high - ((low + 1) * (low + 2)) / 2) + 3 * low_entry + high_entry;
          localparam int First = 3 * low + low_entry;
          localparam int Second = 3 * high + high_entry;
          assign order_next[Pair] =
            (write[First] && write[Second]) ? at_or_before(arrival_time[low], arrival_time[high]) :
            write[First]                    ? at_or_before(arrival_time[low], entry_time[high][high_entry]) :
            write[Second]                   ? at_or_before(entry_time[low][low_entry], arrival_time[high]) :
                                              order[Pair];
        end
      end
    end
  end

  // Compare every entry with the floors of the other subchannels as they will stand after the edge
  for (genvar word = 0; word < 12; word++) begin : g_below_row
    localparam int Sub = word / 3;
    localparam int Entry = word % 3;
    wire [3:0] bound_met;

    for (genvar other = 0; other < 4; other++) begin : g_below
      localparam int Index = 3 * word + (other < Sub ? other : other - 1);
      if (other == Sub) begin : g_own
        assign bound_met[other] = 1'b1;
      end else if (Sub < other) begin : g_low
        assign below_next[Index] =
          (write[word] && arrival_any[other]) ? at_or_before(arrival_time[Sub], arrival_time[other]) :
          write[word]                         ? at_or_before(arrival_time[Sub], floor_time[other]) :
          arrival_any[other]                  ? at_or_before(entry_time[Sub][Entry], arrival_time[other]) :
                                                below[Index];
        assign bound_met[other] = below_next[Index] | ~participate_next[other];
      end else begin : g_high
        assign below_next[Index] =
          (write[word] && arrival_any[other]) ? ~strictly_before(arrival_time[other], arrival_time[Sub]) :
          write[word]                         ? at_or_before(arrival_time[Sub], floor_time[other]) :
          arrival_any[other]                  ? ~strictly_before(arrival_time[other], entry_time[Sub][Entry]) :
                                                below[Index];
        assign bound_met[other] = below_next[Index] | ~participate_next[other];
      end
    end

    // Find whether the entry is at or below every participating bound
    assign bounded_next[word] = &bound_met;
  end

  // Register the compares so that the take loop starts from flops
  always_ff @(posedge clk) begin
    order <= order_next;
    below <= below_next;
    bounded <= bounded_next;
  end

  // Hold back every word behind a reset's epoch lane, and the words after the wrap behind a wrap's.
  // The hold is registered here from the assembler's next state, so the take loop starts from local flops.
  for (genvar word = 0; word < 12; word++) begin : g_held_back
    wire upper_half;
    assign upper_half = write[word] ? arrival_time[word / 3][23] : entry_time[word / 3][word % 3][23];
    assign held_back_next[word] = reset_epoch_next | (wrap_epoch_next & ~upper_half);
  end

  always_ff @(posedge clk) begin
    held_back <= held_back_next;
  end

  // Mark the visible words that may leave
  assign eligible = visible & bounded & ~held_back;

  // Take each word whose count of eligible words ahead fits into the free lanes
  for (genvar word = 0; word < 12; word++) begin : g_take
    localparam int Sub = word / 3;
    localparam int Entry = word % 3;
    wire [3:0][2:0] preceding;
    wire [3:0][3:0] partial;
    wire [3:0]      ahead;

    for (genvar other = 0; other < 12; other++) begin : g_other
      if (other / 3 == Sub) begin : g_same
        if (other == word) begin : g_self
          assign preceding[other / 3][other % 3] = 1'b0;
        end else begin : g_sibling
          assign preceding[other / 3][other % 3] = eligible[other] & head[Sub][other % 3];
        end
      end else if (other / 3 < Sub) begin : g_lower
        localparam int Pair = 9 * (4 * (other / 3) + Sub - ((other / 3 + 1) * (other / 3 + 2)) / 2) + 3 * (other % 3) + Entry;
        assign preceding[other / 3][other % 3] = eligible[other] & order[Pair];
      end else begin : g_higher
        localparam int Pair = 9 * (4 * Sub + other / 3 - ((Sub + 1) * (Sub + 2)) / 2) + 3 * Entry + other % 3;
        assign preceding[other / 3][other % 3] = eligible[other] & ~order[Pair];
      end
    end

    for (genvar sub = 0; sub < 4; sub++) begin : g_partial
      assign partial[sub] = count_three(preceding[sub]);
    end

    assign ahead = merge_counts(merge_counts(partial[0], partial[1]), merge_counts(partial[2], partial[3]));
    assign take[Sub][Entry] = eligible[word] & free_lanes[0] & (~ahead[0] | free_lanes[1]) & (~ahead[1] | free_lanes[2]) & (~ahead[2] | free_lanes[3]) & ~ahead[3];
    assign rank[Sub][Entry] = {ahead[1], (ahead[0] & ~ahead[1]) | ahead[2]};
  end

  // Report how many words could leave
  for (genvar sub = 0; sub < 4; sub++) begin : g_count
    assign eligible_part[sub] = count_three(eligible[3 * sub +: 3]);
  end

  assign eligible_count = merge_counts(merge_counts(eligible_part[0], eligible_part[1]), merge_counts(eligible_part[2], eligible_part[3]));

  // Allow the epoch lane once no word from before the wrap is held and every bound has passed it
  for (genvar sub = 0; sub < 4; sub++) begin : g_wrap
    assign pre_wrap_held[sub] = (held[sub][0] & entry_time[sub][0][23]) | (held[sub][1] & entry_time[sub][1][23]) | (held[sub][2] & entry_time[sub][2][23]) | (participate[sub] & floor_time[sub][23]);
  end

  assign wrap_clear = ~|pre_wrap_held;

endmodule
