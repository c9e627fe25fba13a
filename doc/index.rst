##############
Avellaneda-SSB
##############

Avellaneda-SSB is the streaming single-sideband ptychography engine of the 4D-STEM
acquisition processor. It accumulates the phase image of a scan from the frames
as they arrive, in ASAP7 at 1.06 GHz, as eight hardened slices under one top
level. The specification gives the plan with its floorplan and clocking, the
interface specification gives everything seen at the ports, and the integration
notes give what the chip needs and what is built so far. The design review
keeps the faults found in the plan, the changes made while building, and their
fixes.

.. contents::
   :depth: 2
   :local:

.. include:: specification.rst

.. include:: interface.rst

.. include:: integration.rst

.. include:: design_review.rst

.. include:: building.rst
