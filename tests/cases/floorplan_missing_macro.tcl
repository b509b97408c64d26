# One SRAM of replica 2 removed, so the tiers hold fewer than LANES replicas
set expected_failure macros/count
odb::dbInst_destroy [find_macro 2 1 1]
