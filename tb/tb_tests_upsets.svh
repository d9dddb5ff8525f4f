// UPSETS, SCRUBBING AND UNCORRECTABLE WORDS

task automatic run_upset_test(input string name, output bit found);
  found = 1'b1;
  if (name == "") found = 1'b0;
  else found = 1'b0;
endtask
