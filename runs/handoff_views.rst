Hand-off views
==============

``make views`` writes the views of both databases under ``build/views/145`` and ``build/views/150``, from the 145 MHz layout of commit 9b96a38 and the 150 MHz layout of the timing ECO rounds record. Each directory holds:

========================== ====================================================================
File                       Content
========================== ====================================================================
``rubavu_sdd.gds``         the layout's GDS
``rubavu_sdd.lef``         abstract, signal pins on the edges, ``VDD`` and ``VSS`` on TopMetal1
``rubavu_sdd_CORNER.lib``  timing model at ``slow``, ``typ`` and ``fast``
``rubavu_sdd_CORNER.spef`` parasitics at the same corners
``rubavu_sdd.v``           netlist without supply pins
``rubavu_sdd_pg.v``        netlist with supply pins
``rubavu_sdd_MODE.sdc``    constraints of ``func`` and ``shift`` at the database's period
========================== ====================================================================

Each corner's model and SPEF come from a session of their own, with only that corner's Liberty loaded. The SPEF is the nominal extraction with the capacitance 12% higher at slow and 12% lower at fast, as sign-off's corners read it. The clock-to-output of ``m_axis_tvalid`` at the smallest load is 2.515 ns in the 150 MHz slow model, 1.565 ns in the typical and 1.031 ns in the fast, so no model carries another corner's delays.

Read-back
---------

OpenROAD read every corner back in a fresh session (``scripts/read_views.tcl``). It read the technology, cell and SRAM LEF files and the netlist (the typical session took the one with supply pins), linked the design, then read the abstract, the corner's cell Liberty and the block's own model, the corner's SPEF and the func SDC, and timed the design. These are its lines from the run of the commit that adds this record:

======== ====== ========= ======= ===== ========== ======== =======
Database Corner Instances Nets    Ports Model pins Setup ns Hold ns
======== ====== ========= ======= ===== ========== ======== =======
145 MHz  slow   341,860   158,896 286   286        +0.345   +0.179
145 MHz  typ    341,860   158,898 288   286        +0.951   +0.088
145 MHz  fast   341,860   158,896 286   286        +1.208   +0.035
150 MHz  slow   341,865   158,921 286   286        +0.115   +0.196
150 MHz  typ    341,865   158,923 288   286        +0.721   +0.111
150 MHz  fast   341,865   158,921 286   286        +0.978   +0.050
======== ====== ========= ======= ===== ========== ======== =======

The 145 MHz views are timed at 6.896 ns and the 150 MHz views at 6.666 ns. The instance counts include the fill cells. With supply pins the netlist has ``VDD`` and ``VSS`` as two more ports and nets. Both abstracts are 3470.88 x 1727.46 um with 286 signal pins, the same number as the model's pins and the netlist's signal ports, which the script checks.

The writing sessions read hold 4 to 17 ps higher than the read-back, for instance +0.039 and +0.062 ns at the fast corner. They time the layout in the router, while the read-back runs OpenROAD's timer on the written netlist and SDC.

Not checked
-----------

The read of the netlist with supply pins warned that the fill cells and antenna diodes have no ``VDD`` or ``VSS`` in their Liberty. The first 1,000 such warnings name only those cells, and the rest were cut off by the message limit. No view has been compared with a chip-level integration, and the models have not been timed against flat timing at a top level.
