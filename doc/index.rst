Kirkenes-FD documents
=====================

Kirkenes-FD is the face detection and landmark alignment subsystem of the camera ISP, built in ASAP7 at 1.06 GHz.

============================================== ==============================================================
document                                       content
============================================== ==============================================================
`Plan <plan.rst>`_                             function, engines, memories, floorplan, power and timing
`Interface <interface.rst>`_                   ports, links, record formats, registers and resets
`Integration notes <integration.rst>`_         what the chip provides around the block, and the hand-off views
`Design review <design_review.rst>`_           failing cases found against the plan and what covers each
============================================== ==============================================================
