Scan capture and SRAM read paths of the placed engine
=====================================================

The scan mode leaves scan_en free, so that the 10 ns mode times capture
as well as shift. With scan_mode 1 the read register of the anchor store
takes the bank's SRAM write data through the scan bypass, a path that no
mode would time if scan_en were held at 1. We timed the 128 D pins of
``u_store.read_data`` on the placed engine (run 03, SS, ideal clocks,
placement parasitics) in the shift and func modes with
flow/constraints/qrd_engine.sdc.

.. list-table::
   :header-rows: 1

   * - Mode
     - Worst hold slack
     - Worst setup slack
     - Path
   * - shift
     - +191.2 ps
     - +9,196.6 ps
     - write data register, scan bypass, bank select, read register
   * - func
     - +207.6 ps
     - +326.9 ps
     - SRAM read data, bank select, read register

The shift-mode hold path runs from ``u_input.anchor_entry`` through the
bypass mux into ``u_store.read_data[0]`` (237 ps of arrival against a
required 10 ps). Both paths are timed in every endpoint, so the capture
path is checked for setup and hold at the placed stage.

The func-mode figure is the functional SRAM path with the BIST collar in
place, which the specification wants at 50 ps of setup slack or more. It
rests on the SRAM's typical-only view with the 10% derate and on ideal
clocks, so it is an estimate until the clock tree is built.
