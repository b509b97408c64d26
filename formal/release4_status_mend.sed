# The commit status mend, applied to release 4.0's handshake in the power
# proof's reference: the source shows no idle while src_done is high
s/^\(  assign src_idle = ~src_rst & ~request & ~acknowledge_seen\);$/\1 \& ~src_done;/
