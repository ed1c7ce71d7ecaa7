// ----------------------------------------------------------------------------
// edge_row_order.v
// Edge memory read order against the row map
// ----------------------------------------------------------------------------
module edge_row_order (
  input       clk,
  input       read,
  input [8:0] address
);

  localparam int CHAIN_FIRST = 256;
  localparam int CHAIN_LAST  = 319;
  localparam int QUIET       = 8;

  int row_of [256];
  bit active;
  bit armed;
  int quiet;
  int step;
  int slot;

  // Row map as model/row_map.py writes it, one line per step and slot.
  // Only runs of the top-level testbench, which name a test, check the
  // order, since the scan benches drive the macro pins with random bits.
  initial begin : load
    int    file;
    int    count;
    int    step_field;
    int    slot_field;
    int    group_field;
    int    copy_field;
    int    address_field;
    int    rotation_field;
    string line;
    active = $test$plusargs("test=");
    armed = 1'b0;
    quiet = 0;
    slot = 4;
    step = 0;
    foreach (row_of[i]) begin
      row_of[i] = -1;
    end
    if (active) begin
      file = $fopen("model/row_map.csv", "r");
      if (file == 0) begin
        $error("edge_row_order: model/row_map.csv cannot be read");
      end else begin
        count = 0;
        while ($fgets(line, file) > 0) begin
          if ($sscanf(line, "%d,%d,%d,%d,%d,%d", step_field, slot_field, group_field, copy_field,
                      address_field, rotation_field) == 6) begin
            row_of[4 * step_field + slot_field] = address_field;
            count = count + 1;
          end
        end
        $fclose(file);
        if (count != 256) begin
          $error("edge_row_order: model/row_map.csv holds %0d rows, expected 256", count);
        end
      end
    end
  end

  // The chain row of step s (row 256 + s) is followed, one a cycle, by the
  // repetition rows of slots 0 to 3 of step s. A cycle without a read ends
  // the step, as a stop or a reset does. The check starts after a quiet
  // spell of the port, so that reads from a gate-level start state before
  // the reset are not judged.
  always @(posedge clk) begin
    if (active) begin
      if (!read) begin
        slot = 4;
        if (quiet < QUIET) begin
          quiet = quiet + 1;
        end else begin
          armed = 1'b1;
        end
      end else begin
        quiet = 0;
        if (slot < 4) begin
          if (armed && address != row_of[4 * step + slot]) begin
            $error("edge_row_order: row %0d read in slot %0d of step %0d, the row map gives row %0d",
                   address, slot, step, row_of[4 * step + slot]);
          end
          slot = slot + 1;
        end
        if (address >= CHAIN_FIRST && address <= CHAIN_LAST) begin
          step = address - CHAIN_FIRST;
          slot = 0;
        end
      end
    end
  end

endmodule
