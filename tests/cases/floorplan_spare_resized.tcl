# One spare NAND2 of the ring's cluster sized up, as repair would
set expected_failure spares/masters
[$block findInst spare_ring_g00_nand20] swapMaster [[ord::get_db] findMaster NAND2x2_ASAP7_75t_L]
