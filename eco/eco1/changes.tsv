# Metal-only change 1, written by eco/eco1/change_list.py (make eco1-views)
# 5 spare cells used, 16 pins moved, 1 inputs tied off, 13 nets changed, 0 neighbours rerouted
# spare: cell, master, place (um), nets driven; pin: pin, master, net before, net after;
# tie: pin, reason, -, tie net; net and neighbour: net, routed length (um), pins before, pins after
kind	name	detail	before	after
spare	spare_ring_0_or2_0	OR2x2_ASAP7_75t_L	80.784 4.050	eco1_version_bit8
spare	spare_ring_0_aoi22_0	AOI22x1_ASAP7_75t_L	82.458 4.320	eco1_version_bit9_n
spare	spare_ring_0_inv_0	INVx1_ASAP7_75t_L	78.462 4.320	eco1_version_bit9
spare	spare_ring_0_and2_0	AND2x2_ASAP7_75t_L	80.460 4.050	eco1_bad_write
spare	spare_ring_0_inv_1	INVx1_ASAP7_75t_L	78.624 4.320	spare_ring_0_high
pin	spare_ring_0_or2_0/A	OR2x2_ASAP7_75t_L	spare_ring_0_low	_020874_
pin	spare_ring_0_or2_0/B	OR2x2_ASAP7_75t_L	spare_ring_0_low	_020870_
pin	spare_ring_0_or2_0/Y	OR2x2_ASAP7_75t_L	(none)	eco1_version_bit8
pin	_058714_/B1	OA222x2_ASAP7_75t_R	_020874_	eco1_version_bit8
pin	spare_ring_0_aoi22_0/A1	AOI22x1_ASAP7_75t_L	spare_ring_0_low	_020873_
pin	spare_ring_0_aoi22_0/A2	AOI22x1_ASAP7_75t_L	spare_ring_0_low	(tie 1)
pin	spare_ring_0_aoi22_0/B1	AOI22x1_ASAP7_75t_L	spare_ring_0_low	_020852_
pin	spare_ring_0_aoi22_0/B2	AOI22x1_ASAP7_75t_L	spare_ring_0_low	_020853_
pin	spare_ring_0_aoi22_0/Y	AOI22x1_ASAP7_75t_L	(none)	eco1_version_bit9_n
pin	spare_ring_0_inv_0/A	INVx1_ASAP7_75t_L	spare_ring_0_low	eco1_version_bit9_n
pin	spare_ring_0_inv_0/Y	INVx1_ASAP7_75t_L	(none)	eco1_version_bit9
pin	_058712_/B2	AO22x1_ASAP7_75t_SL	_020873_	eco1_version_bit9
pin	spare_ring_0_and2_0/A	AND2x2_ASAP7_75t_L	spare_ring_0_low	_052366_
pin	spare_ring_0_and2_0/B	AND2x2_ASAP7_75t_L	spare_ring_0_low	_048268_
pin	spare_ring_0_and2_0/Y	AND2x2_ASAP7_75t_L	(none)	eco1_bad_write
pin	_099617_/A2	OA21x2_ASAP7_75t_R	_052366_	eco1_bad_write
tie	spare_ring_0_aoi22_0/A2	unused input, held at 1	-	spare_ring_0_high
net	_020852_	8.53	_058685_/Y _058686_/B _058732_/C _094921_/C _095166_/D	_058685_/Y _058686_/B _058732_/C _094921_/C _095166_/D spare_ring_0_aoi22_0/B1
net	_020853_	7.82	_058686_/Y _058687_/A2 _058689_/B _058701_/B	_058686_/Y _058687_/A2 _058689_/B _058701_/B spare_ring_0_aoi22_0/B2
net	_020870_	4.83	_058708_/Y _058709_/A _058725_/A _058726_/A2 _058729_/A _058730_/A2 _058744_/A _058745_/A2	_058708_/Y _058709_/A _058725_/A _058726_/A2 _058729_/A _058730_/A2 _058744_/A _058745_/A2 spare_ring_0_or2_0/B
net	_020873_	3.19	_058711_/Y _058712_/B2	_058711_/Y spare_ring_0_aoi22_0/A1
net	_020874_	0.45	_058713_/Y _058714_/B1	_058713_/Y spare_ring_0_or2_0/A
net	_048268_	6.04	_094920_/Y _094921_/D _095166_/E	_094920_/Y _094921_/D _095166_/E spare_ring_0_and2_0/B
net	_052366_	8.78	_099616_/Y _099617_/A2	_099616_/Y spare_ring_0_and2_0/A
net	eco1_bad_write	7.51	-	_099617_/A2 spare_ring_0_and2_0/Y
net	eco1_version_bit8	0.96	-	_058714_/B1 spare_ring_0_or2_0/Y
net	eco1_version_bit9	1.05	-	_058712_/B2 spare_ring_0_inv_0/Y
net	eco1_version_bit9_n	4.83	-	spare_ring_0_aoi22_0/Y spare_ring_0_inv_0/A
net	spare_ring_0_high	4.88	-	spare_ring_0_aoi22_0/A2 spare_ring_0_inv_1/Y
net	spare_ring_0_low	7.24	spare_ring_0_and2_0/A spare_ring_0_and2_0/B spare_ring_0_aoi22_0/A1 spare_ring_0_aoi22_0/A2 spare_ring_0_aoi22_0/B1 spare_ring_0_aoi22_0/B2 spare_ring_0_buf_0/A spare_ring_0_flop_0/D spare_ring_0_flop_1/D spare_ring_0_inv_0/A spare_ring_0_inv_1/A spare_ring_0_maj_0/A spare_ring_0_maj_0/B spare_ring_0_maj_0/C spare_ring_0_nand2_0/A spare_ring_0_nand2_0/B spare_ring_0_nand2_1/A spare_ring_0_nand2_1/B spare_ring_0_nor2_0/A spare_ring_0_nor2_0/B spare_ring_0_nor2_1/A spare_ring_0_nor2_1/B spare_ring_0_oai22_0/A1 spare_ring_0_oai22_0/A2 spare_ring_0_oai22_0/B1 spare_ring_0_oai22_0/B2 spare_ring_0_or2_0/A spare_ring_0_or2_0/B spare_ring_0_tie/L spare_ring_0_xnor2_0/A spare_ring_0_xnor2_0/B spare_ring_0_xor2_0/A spare_ring_0_xor2_0/B	spare_ring_0_buf_0/A spare_ring_0_flop_0/D spare_ring_0_flop_1/D spare_ring_0_inv_1/A spare_ring_0_maj_0/A spare_ring_0_maj_0/B spare_ring_0_maj_0/C spare_ring_0_nand2_0/A spare_ring_0_nand2_0/B spare_ring_0_nand2_1/A spare_ring_0_nand2_1/B spare_ring_0_nor2_0/A spare_ring_0_nor2_0/B spare_ring_0_nor2_1/A spare_ring_0_nor2_1/B spare_ring_0_oai22_0/A1 spare_ring_0_oai22_0/A2 spare_ring_0_oai22_0/B1 spare_ring_0_oai22_0/B2 spare_ring_0_tie/L spare_ring_0_xnor2_0/A spare_ring_0_xnor2_0/B spare_ring_0_xor2_0/A spare_ring_0_xor2_0/B
