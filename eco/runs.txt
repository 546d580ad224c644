# runs that the bench patch adds to the frozen bench's
