# One NAND2 of lane 2's spare cluster removed
set expected_failure spares/lane2
odb::dbInst_destroy [$block findInst spare_lane2_g01_nand20]
