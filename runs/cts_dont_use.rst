Hold buffers with pins on met5
==============================

The first run of the scan and tree stages reached global routing and
stopped there::

    [ERROR GRT-0029] Pin hold5592/X does not have geometries below the max routing layer (met4).

Hold repair after the tree had picked ``sky130_fd_sc_hd__probe_p_8`` and
``probec_p_8`` (one and two instances), whose pins lie on met5. Our stages
loaded the Liberty directly and never applied the platform's dont-use
list. flow/dont_use.tcl now marks the probe and lpflow cells, and every
stage from placement on sources it after reading its database. It must
follow ``read_db``, since ``get_lib_cells`` fails with "no network has been
linked" before it (the second attempt stopped on that).

===================  ======  =====
Figure               Before  After
===================  ======  =====
probe cells placed   3       0
===================  ======  =====

The scan database had none of these cells and was kept.
