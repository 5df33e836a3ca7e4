ECO patches
===========

Functional changes to the routed block that come after the RTL freeze are
kept here, one file per patch, beside the stage script that applies them
(``flow/lib/eco.tcl``). There are none yet. The ECO stage's timing and antenna
repairs need no input from this folder: they extract the routed database
and run the router's own antenna check.
