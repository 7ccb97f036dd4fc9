Metal-only ECO scripts
======================

``make eco`` applies every ``*.tcl`` script of this folder, in name order, to the final database
(``build/flow/6_final.odb``) and writes ``build/flow/eco/``: database, DEF, netlist, SPEF, and the GDS with
``make build/flow/eco/6_final.gds``. A release holds no script here, and its final database stands as built.

A script may only reconnect pins of cells that are already placed: the spare cells (``spare_NN_KIND_N``), the tie
pairs of the revision field and the logic itself. The stage (``flow/eco.tcl``) stops if a cell was added, removed,
moved, resized or given another master, routes the changed nets again (``flow/eco_route.tcl``) and stops on any
routing violation left. It gives the scripts these procedures:

``eco_inst NAME``
  the instance of a name, written without the database's escapes

``eco_spare KIND X Y``
  the free spare of a kind (``INV``, ``BUF``, ``NAND2``, ``NOR2``, ``AOI21``, ``OAI21``, ``XOR2``, ``SDFH``,
  ``TIEHI``, ``TIELO``) nearest the point (X, Y) in um, not taken before in the same run

``eco_connect INST PIN NET``
  moves a pin to a net, which is made if it does not exist; a spare's input leaves its cluster's tie net this way

``eco_revision BIT VALUE``
  sets bit BIT of the revision field, ``ID[BIT + 8]``, from its tie-high (1) or tie-low (0) cell

The trial revision 0x02 in ``trial/rev02/eco`` is a worked example (``make trial``), and the integration notes,
section Metal-only changes, give the whole procedure with its proofs.
