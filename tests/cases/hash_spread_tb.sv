module hash_spread_tb;

  import atcam_model::*;

  // Each query line holds a key, a pass mask, a seed and a size code, and gets the bucket address
  // of the reference model back on its own line.
  initial begin
    string       queries;
    string       addresses;
    int          query_file;
    int          address_file;
    int          count;
    key_t        key;
    key_t        mask;
    bit [31:0]   seed;
    int          size_code;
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
    while ($fscanf(query_file, "%h %h %h %d", key, mask, seed, size_code) == 4) begin
      descriptor = '0;
      descriptor[159:0] = mask;
      descriptor[191:160] = seed;
      $fdisplay(address_file, "%08h", bucket_address(key, descriptor, 0, 32'h0, 5'(size_code)));
      count++;
    end
    $fclose(query_file);
    $fclose(address_file);
    $display("hash_spread_tb: %0d addresses", count);
    $finish;
  end

endmodule
