.. Written by scripts/used_spares.py from build/sfb/events_repair.def; do not edit.

========================  =====  =============  =======================  ==============  ========
Spare                     Cell   Used as        Drives                   Point served    Distance
========================  =====  =============  =======================  ==============  ========
``spare12_c001_nor4_0``   NOR4   NOR4           eco13_index6             (125.2, 118.8)  5.3 um
``spare12_c001_inv1_0``   INV    INV            eco13_index6_n           (130.4, 113.8)  2.4 um
``spare12_c001_nor2_0``   NOR2   NOR2           eco13_events_clear       (128.3, 118.5)  4.7 um
``spare12_c001_inv1_1``   INV    INV            eco13_events_clear_n     (133.6, 115.5)  3.1 um
``spare12_c001_nand2_0``  NAND2  NAND2          eco13_saturated_01       (131.6, 115.4)  3.1 um
``spare12_d039_nand2``    NAND2  NAND2          eco13_saturated_23       (136.1, 111.0)  3.6 um
``spare12_d039_nor2``     NOR2   NOR2           eco13_saturated_any_n    (130.9, 114.8)  5.1 um
``spare12_c001_oai22``    OAI22  OAI22          eco13_saturated_set      (131.4, 113.0)  4.6 um
``spare12_d039_maj``      MAJ    AND2           eco13_saturated_next     (130.9, 116.5)  8.0 um
``spare12_c001_sdfh_0``   SDFH   SATURATED      eco13_saturated_flag_n   (131.8, 113.1)  2.7 um
``spare12_d016_inv1``     INV    INV            eco13_underrun_flag      (131.3, 114.1)  8.7 um
``spare12_c001_aoi22``    AOI22  AOI22          eco13_underrun_set_n     (133.5, 122.0)  5.9 um
``spare12_d016_nor2``     NOR2   NOR2           eco13_underrun_next      (123.7, 105.8)  18.9 um
``spare12_c001_sdfh_1``   SDFH   UNDERRUN       eco13_underrun_flag_n    (136.6, 114.4)  5.2 um
``spare12_d016_inv2``     INV    INV            eco13_framing_flag       (129.3, 117.0)  11.9 um
``spare12_d016_ao22``     AO22   AO22           eco13_framing_set        (129.0, 121.8)  14.0 um
``spare12_d016_maj``      MAJ    AND2           eco13_framing_next       (134.6, 114.3)  6.4 um
``spare12_c001_sdfh_2``   SDFH   FRAMING_ERROR  eco13_framing_flag_n     (129.3, 117.0)  2.2 um
``spare12_d039_inv1``     INV    INV            eco13_saturated_flag     (130.9, 116.2)  6.7 um
``spare12_c001_ao22``     AO22   AO22           eco13_response_0         (134.4, 125.3)  11.0 um
``spare12_d039_ao22``     AO22   AO22           eco13_response_1         (135.9, 125.0)  16.4 um
``spare12_c001_nor2_2``   NOR2   NOR2           eco13_framing_read       (129.3, 117.0)  1.9 um
``spare12_d079_maj``      MAJ    OR2            eco13_response_2         (136.2, 126.0)  14.8 um
``spare12_c003_nor2_0``   NOR2   NOR2           eco13_address_2_and_0    (129.9, 125.1)  14.7 um
``spare12_c001_nand3``    NAND3  NAND3          eco13_revision_high_n    (135.3, 130.7)  13.9 um
``spare12_c001_nor4_1``   NOR4   NOR4           eco13_revision_read_low  (135.3, 129.4)  12.2 um
``spare12_d079_ao22``     AO22   AO22           eco13_read_data_0        (134.6, 127.0)  16.5 um
========================  =====  =============  =======================  ==============  ========
