module hash_spread_tb;

  import atcam_model::*;

  // Each query line holds a key, a mask, a table number, that table's seed and a set of size codes
  // (bit N set for size code N). It gets the reference model's bucket address at each size code of
  // the set on a line of its own, smallest size code first.
  initial begin
    string       queries;
    string       addresses;
    int          query_file;
    int          address_file;
    int          count;
    key_t        key;
    key_t        mask;
    int          table_number;
    bit [31:0]   seed;
    bit [31:0]   size_codes;
    descriptor_t descriptor;

    if (!$value$plusargs("queries=%s", queries) || !$value$plusargs("addresses=%s", addresses)) begin
      $fatal(1, "hash_spread_tb needs +queries= and +addresses=");
    end
    query_file = $fopen(queries, "r");
    address_file = $fopen(addresses, "w");
    if (query_file == 0 || address_file == 0) begin
      $fatal(1, "cannot open %s or %s", queries, addresses);
    end

    count = 0;
    while ($fscanf(query_file, "%h %h %d %h %h", key, mask, table_number, seed, size_codes) == 5) begin
      if (table_number < 0 || table_number > 2) begin
        $fatal(1, "table %0d out of range on query line %0d", table_number, count + 1);
      end
      descriptor = '0;
      descriptor[159:0] = mask;
      descriptor[160 + 32*table_number +: 32] = seed;
      for (int size_code = 0; size_code < 32; size_code++) begin
        if (size_codes[size_code]) begin
          $fdisplay(address_file, "%08h", bucket_address(key, descriptor, table_number, 32'h0, 5'(size_code)));
          count++;
        end
      end
    end
    if (!$feof(query_file)) begin
      $fatal(1, "unparsed query line after %0d addresses", count);
    end
    $fclose(query_file);
    $fclose(address_file);
    $display("hash_spread_tb: %0d addresses", count);
    $finish;
  end

endmodule
