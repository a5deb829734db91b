The Murphi models of the block's credit links and of its replay pipeline, what
each leaves out, and what they found are described in this section.
