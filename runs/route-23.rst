route-23: the head loop's registers between the link pairs (taken back)
=======================================================================

On route-21 (trial h1) the worst path at global routing runs from the head
state macro at x = 211.8 um east to gates at x = 340 to 380 um, next to
the head loop's close records and contexts, and back west to link macro 0's
read address at x = 143.2 um (-58.6 ps):

::

  u_unpacker.u_head_loop.u_head_state.u_macro   (211.8, 139.3)
  _147212_ (XOR2x1)                             (379.3, 149.9)
  _166105_ (OA22x2)                             (361.5, 133.4)
  remap89455 (NAND2x2)                          (318.2, 150.7)
  rebuffer34260 (INVx8)                         (229.1, 151.5)
  u_store.u_link_memory.g_macro[0] raddr_in[4]  (143.2, 131.0)

Trial h3 is h1 with the 1,431 registers of ``u_unpacker.u_head_loop`` held
by a placer region between the link pairs' pin bands (x = centre +/- 40 um,
y = 96 to 186 um), so that the loop's gates would follow them to the
centre.

================================ ============ ===============
Figure                           h1           h3
================================ ============ ===============
setup WNS, placed (ps)           -68.3        -293.3
setup TNS, placed (ps)           -2,313       -226,460
link macro to link macro (ps)    -58.6 (grt)  -268.3 (placed)
================================ ============ ===============

The region made every loop of the centre worse at placement. The aligner's
take count (-293.3 ps) and the packer's placement control (-289.7 ps) lost
the room they had there, and the link loop itself missed by 268.3 ps,
since its gates now had to share the region's crowd. The trial was stopped
after placement. The head loop, the aligner's plan loop and the packer's
stage-2 placement all want the centre, so a placer region cannot serve one
of them without the others. G2 stays open.
