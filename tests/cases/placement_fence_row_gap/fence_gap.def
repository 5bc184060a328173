# A small layout that stops the open timer's check_placement with
# vector::_M_range_check: one inverter, a member of a fence, on the first row
# above a gap between two runs of rows. make placement-reproduce also derives
# variants from this file: the fence removed, the gap filled with rows, the gap
# cut to three rows, the gap's lines filled with rows beside it, and the gap
# filled with the inverter moved out of its fence (a real fault).
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fence_gap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW row_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 0 270 FS DO 200 BY 1 STEP 54 0 ;
ROW row_2 asap7sc7p5t 0 540 N DO 200 BY 1 STEP 54 0 ;
ROW row_3 asap7sc7p5t 0 810 FS DO 200 BY 1 STEP 54 0 ;
ROW row_10 asap7sc7p5t 0 2700 N DO 200 BY 1 STEP 54 0 ;
ROW row_11 asap7sc7p5t 0 2970 FS DO 200 BY 1 STEP 54 0 ;
ROW row_12 asap7sc7p5t 0 3240 N DO 200 BY 1 STEP 54 0 ;
ROW row_13 asap7sc7p5t 0 3510 FS DO 200 BY 1 STEP 54 0 ;
REGIONS 1 ;
- edge_fence ( 0 2700 ) ( 5400 4050 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 1 ;
- u_inv INVx1_ASAP7_75t_R + PLACED ( 1080 2700 ) N ;
END COMPONENTS
GROUPS 1 ;
- edge_group u_inv + REGION edge_fence ;
END GROUPS
END DESIGN
