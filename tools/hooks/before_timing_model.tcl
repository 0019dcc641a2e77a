# Each input of a gate on its own, as sign-off times the layout
# By default the router's timer lets two inputs of one gate that carry the same signal switch
# together, which shortens some early arcs (the APB address decode's AOI331 with apb_paddr[5] on
# A1 and B1 lost 18 ps). Sign-off's flat timing has no such term, so the views leave it out too.
set_joint_inputs 0
