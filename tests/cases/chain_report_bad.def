# Sixteen short chains with four faults: chain 3 has two more cells, chain 5 a 40 um hop, chain 7 changes
# clock without a lockup latch, and chain 9's second cell takes scan_in[9] in place of the first cell's QN.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gien_prs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
COMPONENTS 50 ;
    - chain0_cell0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 2000 ) N ;
    - chain0_cell1 SDFHx1_ASAP7_75t_R + PLACED ( 5000 2000 ) N ;
    - scan_gate0 AND2x2_ASAP7_75t_R + PLACED ( 8000 2000 ) N ;
    - chain1_cell0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 4160 ) N ;
    - chain1_cell1 SDFHx1_ASAP7_75t_R + PLACED ( 5000 4160 ) N ;
    - scan_gate1 AND2x2_ASAP7_75t_R + PLACED ( 8000 4160 ) N ;
    - chain2_cell0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 6320 ) N ;
    - chain2_cell1 SDFHx1_ASAP7_75t_R + PLACED ( 5000 6320 ) N ;
    - scan_gate2 AND2x2_ASAP7_75t_R + PLACED ( 8000 6320 ) N ;
    - chain3_cell0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 8480 ) N ;
    - chain3_cell1 SDFHx1_ASAP7_75t_R + PLACED ( 5000 8480 ) N ;
    - chain3_cell2 SDFHx1_ASAP7_75t_R + PLACED ( 8000 8480 ) N ;
    - chain3_cell3 SDFHx1_ASAP7_75t_R + PLACED ( 11000 8480 ) N ;
    - scan_gate3 AND2x2_ASAP7_75t_R + PLACED ( 14000 8480 ) N ;
    - chain4_cell0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 10640 ) N ;
    - chain4_cell1 SDFHx1_ASAP7_75t_R + PLACED ( 5000 10640 ) N ;
    - scan_gate4 AND2x2_ASAP7_75t_R + PLACED ( 8000 10640 ) N ;
    - chain5_cell0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 12800 ) N ;
    - chain5_cell1 SDFHx1_ASAP7_75t_R + PLACED ( 42000 12800 ) N ;
    - scan_gate5 AND2x2_ASAP7_75t_R + PLACED ( 8000 12800 ) N ;
    - chain6_cell0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 14960 ) N ;
    - chain6_cell1 SDFHx1_ASAP7_75t_R + PLACED ( 5000 14960 ) N ;
    - scan_gate6 AND2x2_ASAP7_75t_R + PLACED ( 8000 14960 ) N ;
    - chain7_cell0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 17120 ) N ;
    - chain7_cell1 SDFHx1_ASAP7_75t_R + PLACED ( 5000 17120 ) N ;
    - scan_gate7 AND2x2_ASAP7_75t_R + PLACED ( 8000 17120 ) N ;
    - chain8_cell0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 19280 ) N ;
    - chain8_cell1 SDFHx1_ASAP7_75t_R + PLACED ( 5000 19280 ) N ;
    - scan_gate8 AND2x2_ASAP7_75t_R + PLACED ( 8000 19280 ) N ;
    - chain9_cell0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 21440 ) N ;
    - chain9_cell1 SDFHx1_ASAP7_75t_R + PLACED ( 5000 21440 ) N ;
    - scan_gate9 AND2x2_ASAP7_75t_R + PLACED ( 8000 21440 ) N ;
    - chain10_cell0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 23600 ) N ;
    - chain10_cell1 SDFHx1_ASAP7_75t_R + PLACED ( 5000 23600 ) N ;
    - scan_gate10 AND2x2_ASAP7_75t_R + PLACED ( 8000 23600 ) N ;
    - chain11_cell0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 25760 ) N ;
    - chain11_cell1 SDFHx1_ASAP7_75t_R + PLACED ( 5000 25760 ) N ;
    - scan_gate11 AND2x2_ASAP7_75t_R + PLACED ( 8000 25760 ) N ;
    - chain12_cell0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 27920 ) N ;
    - chain12_cell1 SDFHx1_ASAP7_75t_R + PLACED ( 5000 27920 ) N ;
    - scan_gate12 AND2x2_ASAP7_75t_R + PLACED ( 8000 27920 ) N ;
    - chain13_cell0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 30080 ) N ;
    - chain13_cell1 SDFHx1_ASAP7_75t_R + PLACED ( 5000 30080 ) N ;
    - scan_gate13 AND2x2_ASAP7_75t_R + PLACED ( 8000 30080 ) N ;
    - chain14_cell0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 32240 ) N ;
    - chain14_cell1 SDFHx1_ASAP7_75t_R + PLACED ( 5000 32240 ) N ;
    - scan_gate14 AND2x2_ASAP7_75t_R + PLACED ( 8000 32240 ) N ;
    - chain15_cell0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 34400 ) N ;
    - chain15_cell1 SDFHx1_ASAP7_75t_R + PLACED ( 5000 34400 ) N ;
    - scan_gate15 AND2x2_ASAP7_75t_R + PLACED ( 8000 34400 ) N ;
END COMPONENTS
NETS 69 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_cell0 SI ) + USE SIGNAL ;
    - link0_0 ( chain0_cell0 QN ) ( chain0_cell1 SI ) + USE SIGNAL ;
    - tail0 ( chain0_cell1 QN ) ( scan_gate0 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_gate0 Y ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_cell0 SI ) + USE SIGNAL ;
    - link1_0 ( chain1_cell0 QN ) ( chain1_cell1 SI ) + USE SIGNAL ;
    - tail1 ( chain1_cell1 QN ) ( scan_gate1 A ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( scan_gate1 Y ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_cell0 SI ) + USE SIGNAL ;
    - link2_0 ( chain2_cell0 QN ) ( chain2_cell1 SI ) + USE SIGNAL ;
    - tail2 ( chain2_cell1 QN ) ( scan_gate2 A ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( scan_gate2 Y ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_cell0 SI ) + USE SIGNAL ;
    - link3_0 ( chain3_cell0 QN ) ( chain3_cell1 SI ) + USE SIGNAL ;
    - link3_1 ( chain3_cell1 QN ) ( chain3_cell2 SI ) + USE SIGNAL ;
    - link3_2 ( chain3_cell2 QN ) ( chain3_cell3 SI ) + USE SIGNAL ;
    - tail3 ( chain3_cell3 QN ) ( scan_gate3 A ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( scan_gate3 Y ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain4_cell0 SI ) + USE SIGNAL ;
    - link4_0 ( chain4_cell0 QN ) ( chain4_cell1 SI ) + USE SIGNAL ;
    - tail4 ( chain4_cell1 QN ) ( scan_gate4 A ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( scan_gate4 Y ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain5_cell0 SI ) + USE SIGNAL ;
    - link5_0 ( chain5_cell0 QN ) ( chain5_cell1 SI ) + USE SIGNAL ;
    - tail5 ( chain5_cell1 QN ) ( scan_gate5 A ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( scan_gate5 Y ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain6_cell0 SI ) + USE SIGNAL ;
    - link6_0 ( chain6_cell0 QN ) ( chain6_cell1 SI ) + USE SIGNAL ;
    - tail6 ( chain6_cell1 QN ) ( scan_gate6 A ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( scan_gate6 Y ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain7_cell0 SI ) + USE SIGNAL ;
    - link7_0 ( chain7_cell0 QN ) ( chain7_cell1 SI ) + USE SIGNAL ;
    - tail7 ( chain7_cell1 QN ) ( scan_gate7 A ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( scan_gate7 Y ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( chain8_cell0 SI ) + USE SIGNAL ;
    - link8_0 ( chain8_cell0 QN ) ( chain8_cell1 SI ) + USE SIGNAL ;
    - tail8 ( chain8_cell1 QN ) ( scan_gate8 A ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( scan_gate8 Y ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( chain9_cell0 SI ) ( chain9_cell1 SI ) + USE SIGNAL ;
    - link9_0 ( chain9_cell0 QN ) + USE SIGNAL ;
    - tail9 ( chain9_cell1 QN ) ( scan_gate9 A ) + USE SIGNAL ;
    - scan_out[9] ( PIN scan_out[9] ) ( scan_gate9 Y ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( chain10_cell0 SI ) + USE SIGNAL ;
    - link10_0 ( chain10_cell0 QN ) ( chain10_cell1 SI ) + USE SIGNAL ;
    - tail10 ( chain10_cell1 QN ) ( scan_gate10 A ) + USE SIGNAL ;
    - scan_out[10] ( PIN scan_out[10] ) ( scan_gate10 Y ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( chain11_cell0 SI ) + USE SIGNAL ;
    - link11_0 ( chain11_cell0 QN ) ( chain11_cell1 SI ) + USE SIGNAL ;
    - tail11 ( chain11_cell1 QN ) ( scan_gate11 A ) + USE SIGNAL ;
    - scan_out[11] ( PIN scan_out[11] ) ( scan_gate11 Y ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( chain12_cell0 SI ) + USE SIGNAL ;
    - link12_0 ( chain12_cell0 QN ) ( chain12_cell1 SI ) + USE SIGNAL ;
    - tail12 ( chain12_cell1 QN ) ( scan_gate12 A ) + USE SIGNAL ;
    - scan_out[12] ( PIN scan_out[12] ) ( scan_gate12 Y ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( chain13_cell0 SI ) + USE SIGNAL ;
    - link13_0 ( chain13_cell0 QN ) ( chain13_cell1 SI ) + USE SIGNAL ;
    - tail13 ( chain13_cell1 QN ) ( scan_gate13 A ) + USE SIGNAL ;
    - scan_out[13] ( PIN scan_out[13] ) ( scan_gate13 Y ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( chain14_cell0 SI ) + USE SIGNAL ;
    - link14_0 ( chain14_cell0 QN ) ( chain14_cell1 SI ) + USE SIGNAL ;
    - tail14 ( chain14_cell1 QN ) ( scan_gate14 A ) + USE SIGNAL ;
    - scan_out[14] ( PIN scan_out[14] ) ( scan_gate14 Y ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( chain15_cell0 SI ) + USE SIGNAL ;
    - link15_0 ( chain15_cell0 QN ) ( chain15_cell1 SI ) + USE SIGNAL ;
    - tail15 ( chain15_cell1 QN ) ( scan_gate15 A ) + USE SIGNAL ;
    - scan_out[15] ( PIN scan_out[15] ) ( scan_gate15 Y ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_gate0 B ) ( scan_gate1 B ) ( scan_gate2 B ) ( scan_gate3 B ) ( scan_gate4 B ) ( scan_gate5 B ) ( scan_gate6 B ) ( scan_gate7 B ) ( scan_gate8 B ) ( scan_gate9 B ) ( scan_gate10 B ) ( scan_gate11 B ) ( scan_gate12 B ) ( scan_gate13 B ) ( scan_gate14 B ) ( scan_gate15 B ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( chain0_cell0 CLK ) ( chain0_cell1 CLK ) ( chain1_cell0 CLK ) ( chain1_cell1 CLK ) ( chain2_cell0 CLK ) ( chain2_cell1 CLK ) ( chain3_cell0 CLK ) ( chain3_cell1 CLK ) ( chain3_cell2 CLK ) ( chain3_cell3 CLK ) ( chain4_cell0 CLK ) ( chain4_cell1 CLK ) ( chain5_cell0 CLK ) ( chain5_cell1 CLK ) ( chain6_cell0 CLK ) ( chain6_cell1 CLK ) ( chain7_cell0 CLK ) ( chain8_cell0 CLK ) ( chain8_cell1 CLK ) ( chain9_cell0 CLK ) ( chain9_cell1 CLK ) ( chain10_cell0 CLK ) ( chain10_cell1 CLK ) ( chain11_cell0 CLK ) ( chain11_cell1 CLK ) ( chain12_cell0 CLK ) ( chain12_cell1 CLK ) ( chain13_cell0 CLK ) ( chain13_cell1 CLK ) ( chain14_cell0 CLK ) ( chain14_cell1 CLK ) ( chain15_cell0 CLK ) ( chain15_cell1 CLK ) + USE CLOCK ;
    - ring_clk ( PIN ring_clk ) ( chain7_cell1 CLK ) + USE CLOCK ;
END NETS
END DESIGN
