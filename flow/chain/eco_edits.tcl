# brx_chain ECO edits on the routed partition: none so far
