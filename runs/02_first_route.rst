==================
Run 2: first route
==================

The clock tree puts each SRAM clock on its own buffer three levels above its
read-data leaves, 0.30 to 0.40 ns ahead at the slow corner. After the tree the
slow setup slack was +0.25 ns and the fast hold slack +0.06 ns. Global routing
with adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above ended with no
overflow, and detailed routing with no router violation and no antenna
violation, in 63 s. Extracted timing gave +0.38 ns setup and +0.04 ns hold.
The hold margin of the global-route repair was then widened to 0.16 ns, which
raised the extracted fast-corner hold slack to +0.10 ns.
