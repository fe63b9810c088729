# Bad input of scripts/check_root_gate.sh: the root clock gate opens only
# for a queued task and in reset, without the register that holds it open
# while the units work.
s/^    \.enable      (core_active_q | head_valid | ~core_rst_n),$/    .enable      (head_valid | ~core_rst_n),/
