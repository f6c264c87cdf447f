r05: the top's clock tree
=========================

The top's tree from the stock builder (commit 6576546, ``make LEVEL=cgra_top cts``) added 67 root delay
buffers to meet the tiles' insertion, 217 to 250 ps at SS from the tile's view. The top's registers then
arrived at 588 to 925 ps against about 695 ps at the tiles' registers, and the stage ended at -198.4 ps of
setup and -92.2 ps (SS) and -95.7 ps (FF) of hold. Tighter clustering made the spread worse (480 ps).

A trunk as the plan draws it was then built by script in a scratch folder: four BUFx12 stages up the centre
channel, a branch along each horizontal channel to the tiles' clock pins, taps for the strip's free and
gated registers, and delay chains sized by measurement. It brought every sink to 541 to 648 ps at SS (107 ps
of spread, from 223) and 300 to 397 ps at FF, with setup at -186.0 ps before repair, the worst path then from
``sp_rd_req_ready``, which r03's RTL has since registered. Hold repair stopped with RSZ-0060 (buffer limit)
after 3,885 buffers, with 2,922 endpoints still short, so the script was not made part of the flow.

Open: leaf trees of the strip tighter than 80 to 100 ps, hold repair with the registered interface of r03,
then routing. The top has no routed database yet.
