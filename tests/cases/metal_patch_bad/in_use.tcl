# A spare taken twice must stop the patch: the second use finds its input off the ties.
use_spare spare12_c001_nand2_1 NAND2 [list A [pin_net _35549_ Y] B high Y first]
use_spare spare12_c001_nand2_1 NAND2 [list A [pin_net _35547_ Y] B high Y second]
