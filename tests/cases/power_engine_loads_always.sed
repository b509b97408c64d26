# The seed and operation registers load on every edge that their gates pass,
# as the load conditions in their data paths stuck at 1 leave them
s/^    end else if (commit_now) begin$/    end else begin/
s/^    end else if (issue) begin$/    end else begin/
