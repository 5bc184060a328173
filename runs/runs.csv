run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,notes
bank_place_1,2026-12-23,llc_bank,place,-9.8,-61.4,31.9,0.0993,not run,92302,39947,depth 8; no synthesis clock gating; 50150 cells synthesized; -663 ps before repair; SLVT 24.9%
bank_place_2a,2026-12-23,llc_bank,place,48.3,0.0,23.5,0.0990,not run,56126,36391,depth 4; clock gating by load enable; 28912 synthesized; -287 ps before repair; SLVT 19.5%
bank_place_2b,2026-12-23,llc_bank,place,15.6,0.0,21.9,0.0992,not run,54057,36138,bus pins by data channel; tag macro 2 gap 16 um; output registers chosen by the store; write and cycle-5 registers by slot; SLVT 16.4%
bank_place_2c,2026-12-23,llc_bank,place,33.7,0.0,21.8,0.0996,not run,54273,36148,flip enable copies; SLVT 21.6%
bank_place_2d,2026-12-23,llc_bank,place,27.2,0.0,22.5,0.0986,not run,52401,36206,MSHR and repair fields by slot; SLVT 15.9%
bank_place_2e,2026-12-23,llc_bank,place,44.7,0.0,21.4,0.0986,not run,52462,36032,data macro write and address by channel; SLVT 18.1%
bank_place_2f,2026-12-23,llc_bank,place,31.5,0.0,21.7,0.0986,not run,52400,36198,tag column 30 um centred on channel 1; kept; rerun identical; SLVT 16.0%
bank_place_2g,2026-12-23,llc_bank,place,30.8,0.0,21.6,0.0996,not run,53750,36133,tag column 22 um centred on channel 1; SLVT 17.2%
top_place_0,2026-12-23,llc_slice,place,-1232.2,-6301145.5,9.8,254548,not run,132449,22041,stand-in bank view; scan_en and scan_mode free; shadow tags in stacked pairs at the west end; hold at the slow corner; overflow in global-route tracks; area of own cells and SRAMs
top_place_1a,2026-12-24,llc_slice,place,-1901.9,-2676061.8,-2.2,1843487,not run,108651,20503,bank views from the placed bank; scan controls at 0; shadow tags in one row under the north channel; regions fenced through repair (257 buffers; 15456 drivers over slew)
top_place_1b,2026-12-24,llc_slice,place,-1566.6,-1517267.2,9.8,1684040,not run,163331,26050,as 1a with the unit regions lifted before repair (55031 buffers); kept
top_place_1c,2026-12-24,llc_slice,place,-1778.7,-1500317.0,,890085,not run,169668,26507,as 1b with the band at 148 um (die 569.9 x 597.8 um); not kept
top_place_1d,2026-12-24,llc_slice,place,-1566.0,-1834027.9,2.5,1794498,not run,163467,26063,as 1b with chains ending at the channel side and newer bank views; 55146 repair buffers
top_cts_1d,2026-12-24,llc_slice,cts,-90.3,-90.3,8.6,241628,not run,114074,22711,1d after the tree and its repair (57919 buffers removed; 5980 hold buffers with scan_en free); the one miss is scan_in[73] to an SI pin in func; cells and area in the band
bank_route_1a,2026-12-24,llc_bank,place,57.2,0.0,21.8,0.0994,not run,51343,35975,tag column 42 um and 18 um beside tag macro 2; macros on tracks; overflow is the placement's estimate; hold at SS
bank_route_1b,2026-12-24,llc_bank,cts,-26.4,-46.6,6.6,not run,not run,55382,36475,bank gate at the clock pin; latency 342 ps median at SS; tree skew 31 ps; placement estimates; hold at FF func_aged; misses at the bank gate only
bank_route_1c,2026-12-24,llc_bank,grt,-44.9,-149.6,10.3,0,not run,58507,36817,global route overflow 0 at no layer reserve; flow's report with the slow derates at both corners; 6326 hold buffers
bank_route_1d,2026-12-24,llc_bank,route,-20.5,-20.5,10.3,0,63,58507,36817,signoff extracted timing; 63 router violations at the tag column corner after one further router call; clock trunk check fails (430 um off M5-M6)
bank_route_2a,2026-12-24,llc_bank,place,80.1,0.0,,,not run,,36095,gate-enable valids at 40% for the top; narrow pins 5 um clear of tag macro 1; placement repair with the dont-use list; tag macros lifted 2.7 um
bank_route_2b,2026-12-24,llc_bank,cts,46.2,0.0,5.9,not run,not run,,36305,latency 342 to 375 ps and skew 33.5 ps by the tree builder
bank_route_2c,2026-12-24,llc_bank,grt,28.4,0.0,11.3,0,not run,,36875,no layer reserve
bank_route_2d,2026-12-24,llc_bank,route,45.4,0.0,11.2,0,0,58198,36875,detailed route clean in 90 s; flow's extracted report; hold from the own timing check (func_aged FF); whole flow 6 min 26 s on 6 threads
top_route_1a,2026-12-24,llc_slice,place,-152.5,-1699.4,7.4,6400,not run,,,registered band crossing (49393 cells synthesized); band 140 um; shadow-tag columns 44 um with the counters beyond the row; repair after placement; overflow of placement's global route
top_route_1b,2026-12-24,llc_slice,cts,-131.4,-1548.0,12.1,929,not run,,,partition trunk of five buffers and 8 delay buffers before the top's tree; overflow at the stock reserve
top_route_1c,2026-12-24,llc_slice,grt,-12.5,,,0,not run,,,no layer reserve; 26369 hold buffers added by the repair after global route
top_route_1d,2026-12-24,llc_slice,route,19.2,0.0,,0,0,,28590,top alone on the bank's views from bank_route_2; area of own cells and SRAMs; flat timing -172.3 ps setup and -10.7 ps hold
top_route_2,2026-12-24,llc_slice,route,33.8,0.0,,0,0,,,as top_route_1 with the repair after global route reading each corner's constraints and repairing slew with scan_en free; flat -79.0 ps setup and -18.8 ps hold; hold buffers 17.47%; insertion 625.6 ps; skew 111.3 ps at SS; built in a separate work tree
bank_route_3,2026-12-24,llc_bank,route,24.0,0.0,11.4,0,0,,,own buffer on every switching input port after the last repair; insertion 313-378 ps at SS
top_route_3a,2026-12-24,llc_slice,grt,,,,27,not run,,,registered reset forcing of the gate enables; seven-buffer trunk with the wide rule on all its nets; a north pin 0.7 um from a bank corner; stopped at global route
top_route_3b,2026-12-24,llc_slice,grt,,,,29,not run,,,pins 1 um from the channel sides; the wide rule still crowded the north channel; stopped at global route
top_route_3,2026-12-24,llc_slice,route,48.4,0.0,,0,0,,,wide rule on the band's trunk nets only; last slew repair with scan_en free; scan inputs' last hop left to the repairs
bank_route_4,2026-12-24,llc_bank,route,16.9,0.0,,0,0,,,ICGx4 group gates and ICGx5 bank gate; BUFx6f-BUFx16f at most 100 um apart; insertion 291-343 ps at SS in a trial build of the same change
top_route_4,2026-12-24,llc_slice,route,37.9,0.0,,0,0,,,on bank_route_4; the top's tree waits 310 ps; partition pins at 223.6 ps and top registers at 538.1 ps at the tree stage
bank_route_5,2026-12-24,llc_bank,route,41.2,0.0,8.1,0,0,65423,36717,multiplied macro derates; hold margin 6 ps; own check setup +39.4 ps and hold +10.1 ps; its whole sign-off was stopped after 12 groups passed
top_route_5a,2026-12-24,llc_slice,grt,,,,9,not run,,,each half of the top's tree on its side's trunk buffer; M7 straps of 0.544 um overflowed the north edge by 9 tracks; stopped at global route
top_route_5,2026-12-24,llc_slice,route,,,,0,1,138046,276195,M7 straps of 0.288 um; one short of a pin beside a strap at the die's edge; flat setup +14.1 ps and hold +7.4 ps over that fault; hold cells 7.77% of the cell area; clock slew 81.9 ps at the half roots
bank_route_6,2026-12-24,llc_bank,route,23.9,0.0,6.8,0,0,65276,36691,trunk nets on M5-M6 net by net and routed again where they left them; 0 trunk pieces below M5
top_route_6a,2026-12-24,llc_slice,cts,-740.5,,,,not run,,,reset synchronizers without asynchronous clear; one gate of the miss arbiter's header code voted into the west unit; -3442 ps at the first placement; stopped at the tree stage
top_route_6b,2026-12-24,llc_slice,route,,,,0,1,,,unit vote by driven cells; a pin short at the north edge beside an M7 strap; flat setup +39.7 ps and hold +7.0 ps over the fault; clock slew 74.9 ps at the near station
top_route_6,2026-12-24,llc_slice,route,62.1,0.0,-1.4,0,0,147410,277686,pins clear of the M7 straps; flat setup +39.7 ps and hold +6.2 ps; sign-off slack 72 of 72 and the reset crossing mended; electrical 8811 scan-enable pins over 100 ps
top_route_7,2026-12-24,llc_slice,route,60.3,0.0,4.9,0,0,148631,277709,far station buffer and half roots a quarter of the way; own checks all pass (insertion 555.9 ps; skew 57.2 ps; clock slew 56.0 ps; hold cells 8.08%)
top_route_8,2026-12-25,llc_slice,route,29.4,0.0,6.7,0,0,149362,277748,grid for the sign-off's block loading (R27) and the post-route ECO stage; flat setup +8.1 ps; own drop 1.22/1.55%; sign-off slack 72 of 72; electrical 18 pins over at SS with no scan enable among them
top_route_9,2026-12-25,llc_slice,route,29.4,0.0,6.7,0,0,149362,277751,ECO stage gives the pins left over the slew limit stronger drivers and a length bound on three long nets; no pin over the slew limit; flat setup +7.8 ps; own checks all pass
release_1,2026-12-25,llc_bank,route,23.9,0.0,6.8,0,0,65276,36691,clean run for release 1.0 from an empty build folder; the layout of bank_route_6 byte for byte; sign-off against the release bars SIGNOFF PASS
release_1,2026-12-25,llc_slice,route,29.4,0.0,6.7,0,0,149362,277751,clean run for release 1.0; the layout of top_route_9 byte for byte; own checks all pass; sign-off against the release bars SIGNOFF FAIL with 28 groups passed and only the two pending items failing (placement and lvs)
tap_probe,2026-12-25,llc_slice,route,-194.6,not read,not read,not read,0,not read,not read,probe with the banks' tap master at the top (three threads); not closed; setup at global route; the sign-off's lvs group 7 of 7; the ECO stage stopped on a dont-touch trunk buffer
top_route_10,2026-12-26,llc_slice,route,15.0,not read,7.3,0,0,not read,not read,first top with the four repairs and the wait table in the fill steering; same placement on four and six threads; 79 pins over the slew limit at SS after the ECO stage; sign-off size 54969 cells over 54000; not closed
top_route_11,2026-12-26,llc_slice,route,-59.5,not read,8.8,0,0,not read,not read,the four repairs with the wait stamp in the miss tracker; setup +35.3 ps before the ECO stage and -59.5 ps after it on the shadow-tag loop; 46 pins over the slew limit at SS; clock slew 60.3 ps; pclk trunk 0 segments off M6-M7; bank sign-off SIGNOFF PASS on the same build; not closed
stack_probe,2026-12-26,llc_slice,route,-50.1,-548.3,not read,0,51,not read,not read,probe with the four shadow-tag macros in two rows of two about one column (scratch clone); first global routes 84076 tracks over against 104707; detailed route stopped at 51 violations at the column's pin edges; not closed
top_route_12,2026-12-26,llc_slice,route,-8.0,-8.0,8.8,0,0,not read,not read,the routed top of top_route_11 with the new ECO stage and six further ECO rounds; flat setup -8.0 ps at SS into bank 2 and +39.5 ps on the bank's views in the sign-off's slack group; 8 pins over the slew limit at SS in the sign-off's electrical group; 310 router markers in five of six strips of the sign-off's routing group (stopped) where the flow's router finds none; sign-off stopped without a verdict; clock slew 58.9 ps; not closed
top_route_13,2026-12-26,llc_slice,route,17.6,0.0,8.8,0,0,51675,not read,the routed top of top_route_12 with the ECO closing stage (the layout tool's closing of routed timing; slew aim 88 ps; 35 ps more setup uncertainty at the banks' clock pins); flat setup +17.6 ps at SS; +38.1 ps on the bank's views in the sign-off's slack group; 3 pins at SS and 1 at TT over the slew limit in the sign-off's electrical group (worst 103.0 ps); the routing item a tool row (markers that depend on the checked area); the router's own check over the whole layout clean; not closed
top_route_14,2026-12-27,llc_slice,route,18.7,0.0,8.8,0,0,51675,20062,"the routed top of top_route_13 with the ECO closing stage of 851c429 (a repeater on the clock trunk's last hop into the band; SLVT drivers for the pins still over the slew aim); flat setup +18.7 ps at SS; +40.5 ps on the bank's views in the sign-off's slack group; 1 pin at SS and 1 at TT over the slew limit in the sign-off's electrical group (103.2 ps); routing and drc passed; whole sign-off with --record: SIGNOFF FAIL, 26 passed, electrical and the two tool items open; not closed"
top_route_15,2026-12-27,llc_slice,route,18.7,0.0,8.8,0,0,51675,20062,"the routed top of top_route_14 with the ECO closing stage of db2eabe (a lighter far-end buffer on one long net over the macros; the banks' tap master for 6010 of the top's 7263 taps; 1535 empty rows in the channel); flat setup +18.7 ps at SS; +40.5 ps on the bank's views in the sign-off's slack group; no pin over the slew limit; whole sign-off with --release and an empty pending list: SIGNOFF PASS, 30 groups passed; closed"
