package dtl_sram_fault_pkg;

  // where a fault lands
  typedef enum int {
    FAULT_READ,
    FAULT_STORE
  } fault_target_e;

  // armed fault, set by the bench
  bit armed = 1'b0;
  fault_target_e target = FAULT_READ;
  logic [63:0] flip_mask = 64'd0;
  logic [63:0] replace_mask = 64'd0;
  logic [63:0] replace_value = 64'd0;
  int remaining = 0;
  string instance_match = "";
  int address_match = -1;

  // record of injected faults, with the word of each since the last arm
  int injected = 0;
  string last_instance = "";
  int last_address = -1;
  int applied_address [$];

  // a read fault flips read data of the next matching read (ce_in 1, we_in 0).
  // A store fault flips the data of the next matching write before it is stored.
  // An empty instance_match takes any instance, address -1 any word.
  function automatic void arm(fault_target_e where, logic [63:0] mask, int count = 1,
                              string instance_name = "", int address = -1);
    target = where;
    flip_mask = mask;
    replace_mask = 64'd0;
    remaining = count;
    instance_match = instance_name;
    address_match = address;
    armed = (count > 0);
    applied_address.delete();
  endfunction

  // the same match, with the bits under mask replaced by value instead
  function automatic void arm_replace(fault_target_e where, logic [63:0] value, logic [63:0] mask,
                                      int count = 1, string instance_name = "", int address = -1);
    arm(where, 64'd0, count, instance_name, address);
    replace_mask = mask;
    replace_value = value;
  endfunction

  function automatic void disarm();
    armed = 1'b0;
    remaining = 0;
  endfunction

  function automatic bit name_matches(string name);
    int length;
    length = instance_match.len();
    if (length == 0)
      return 1'b1;
    for (int i = 0; i + length <= name.len(); i++) begin
      if (name.substr(i, i + length - 1) == instance_match)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // mask to apply to one access, zero when nothing is armed for it
  function automatic logic [63:0] flip(fault_target_e access, string name, logic [7:0] address,
                                       logic [63:0] data = 64'd0);
    if (!armed || access != target)
      return 64'd0;
    if (address_match >= 0 && int'(address) != address_match)
      return 64'd0;
    if (!name_matches(name))
      return 64'd0;
    remaining--;
    if (remaining <= 0)
      armed = 1'b0;
    injected++;
    last_instance = name;
    last_address = int'(address);
    applied_address.push_back(int'(address));
    return flip_mask | ((data ^ replace_value) & replace_mask);
  endfunction

endpackage
