`ifndef VQE_SRAM_ACTIVITY_SVH
`define VQE_SRAM_ACTIVITY_SVH

// The SRAM models count their enabled edges and writes here, one entry per
// instance, so a bench can check the memory schedule from outside the design.
package vqe_sram_activity;

  string  master [$];                   // master name of each instance
  string  path [$];                     // hierarchical name, for messages
  longint enabled [$];                  // edges with ce_in high
  longint writes [$];                   // edges with ce_in and we_in high

  function automatic int add(string master_name, string path_name);
    master.push_back(master_name);
    path.push_back(path_name);
    enabled.push_back(0);
    writes.push_back(0);
    return master.size() - 1;
  endfunction

  function automatic void access(int index, bit write);
    enabled[index]++;
    if (write) writes[index]++;
  endfunction

  function automatic void clear();
    foreach (enabled[i]) begin
      enabled[i] = 0;
      writes[i] = 0;
    end
  endfunction

endpackage

`endif
