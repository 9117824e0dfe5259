# Spares that the counter freeze of release 1.4 uses (specification,
# section 17.4), one instance a line
spare_g002_buf_0
spare_g014_nand2_0
spare_g014_nor2_0
spare_g014_oai22_0
spare_g026_aoi22_0
spare_g026_inv_0
spare_g026_nand2_0
spare_g026_nand2_1
spare_g026_nor2_0
spare_g026_sdfh_0
spare_g052_inv_0
spare_g052_inv_1
spare_g052_nor2_0
