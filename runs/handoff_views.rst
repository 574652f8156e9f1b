Hand-off views
==============

``make views`` writes the views of both databases under ``build/views/145`` and ``build/views/150``, from the 145 MHz layout of the RTL freeze (commit 1cc5432) and the 150 MHz database of the timing ECO rounds record, with the view scripts of commit 2cba8be (``make views`` with four threads, 620 s for both databases). Each directory holds:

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

Each corner's SPEF and SDC come from a session of their own, with only that corner's Liberty loaded, and its model from one more session that reads that SPEF back. The model's session reads the constraints less the ports' driving cells, since with them the model would count the driver of ``core_clk`` into every arc and a chip would read the block's hold better than flat timing. The SPEF is the nominal extraction with the capacitance 12% higher at slow and 12% lower at fast, as sign-off's corners read it. The clock-to-output of ``m_axis_tvalid`` at the smallest slew and load is 2.492 ns in the slow model, 1.554 ns in the typical and 1.033 ns in the fast, and the delay from ``core_clk`` to ``s_axil_aclk`` is 2.235, 1.387 and 0.911 ns, the same in both databases, so no model carries another corner's delays.

Read-back
---------

OpenROAD read every corner back in a fresh session (``scripts/read_views.tcl``). It read the technology, cell and SRAM LEF files and the netlist (the typical session took the one with supply pins), linked the design, then read the abstract, the corner's cell Liberty and the block's own model, the corner's SPEF and the func SDC, and timed the design. These are its lines from that run:

======== ====== ========= ======= ===== ========== ======== =======
Database Corner Instances Nets    Ports Model pins Setup ns Hold ns
======== ====== ========= ======= ===== ========== ======== =======
145 MHz  slow   353,297   189,785 286   286        +0.249   +0.143
145 MHz  typ    353,297   189,787 288   286        +0.977   +0.079
145 MHz  fast   353,297   189,785 286   286        +1.222   +0.039
150 MHz  slow   353,297   189,795 286   286        +0.076   +0.184
150 MHz  typ    353,297   189,797 288   286        +0.748   +0.109
150 MHz  fast   353,297   189,795 286   286        +0.992   +0.046
======== ====== ========= ======= ===== ========== ======== =======

The 145 MHz views are timed at 6.896 ns and the 150 MHz views at 6.666 ns. The instance counts include the fill cells, and the ECO's ten cells took the place of fill, so both databases count the same. With supply pins the netlist has ``VDD`` and ``VSS`` as two more ports and nets. Both abstracts are 3470.88 x 1727.46 um with 286 signal pins, the same number as the model's pins and the netlist's signal ports, which the script checks.

The writing sessions read the same setup and hold as the read-back, except the 150 MHz database's hold, which the writing sessions read 9 to 14 ps higher (+0.060 ns at fast and +0.118 ns at typical). The writing sessions time the layout in the router, while the read-back runs OpenROAD's timer on the written netlist and SDC. Both extract with the router's rules, so their setup at 6.896 ns (+0.249 ns) lies below sign-off's (+0.321 ns), which reads its own extraction. The model sessions, without driving cells, read the same slow-corner slack as the writing sessions, and a setup 12 ps higher at the fast corner and 21 ps higher at the typical, with the same hold.

Not checked
-----------

The read of the netlist with supply pins warned that the fill cells and antenna diodes have no ``VDD`` or ``VSS`` in their Liberty. The first 1,000 such warnings name only those cells, and the rest were cut off by the message limit. No view has been compared with a chip-level integration, and the models have not been timed against flat timing at a top level.
