.. ----------------------------------------------------------------------------
.. index.rst  Barbet document set
.. ----------------------------------------------------------------------------

=========================
Barbet IOMMU Prototype
=========================

The Barbet subsystem translates and protects the memory accesses of eight
tenant AXI4 ports of an accelerator ASIC. The prototype runs the subsystem
RTL, unchanged, in an FPGA shell on an LFE5U-85F-8BG756C. The documents of the
project are listed in the following table.

==================================  ===================================================
Document                            Content
==================================  ===================================================
Barbet Subsystem Specification      design, clocks, resets, budgets, sizes and rules
Barbet Interface Specification      ports, registers, formats and the order of requests
Barbet Design Review                review findings, fixes and covering tests
Protocol models                     findings of the Murphi protocol models
Barbet FPGA Hand-off                pins and banks, clocks, resets, floorplan, release
Barbet Driver Bring-up Guide        host library, co-simulation and driver bring-up
==================================  ===================================================
