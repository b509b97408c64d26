# Every counter's clock gate held open, as a gate enable stuck at 1 leaves it
s/^      \.enable      (count_event\[index\] || rst),$/      .enable      (1'b1),/
