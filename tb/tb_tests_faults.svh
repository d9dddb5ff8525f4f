// DOMAIN RESETS, LINK AND TCAM FAULTS

task automatic run_fault_test(input string name, output bit found);
  found = 1'b1;
  if (name == "") found = 1'b0;
  else found = 1'b0;
endtask
