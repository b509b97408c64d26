# One NAND2 of the share beside lane 2's way-1 check removed
set expected_failure spares/lane2_check1
odb::dbInst_destroy [$block findInst spare_lane2_check1_g01_nand20]
