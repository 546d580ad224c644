# runs that the bench patch adds to the frozen bench's, where a run that joins
# tests with + takes the place of the frozen runs among them
+test=reset_both+sweep
