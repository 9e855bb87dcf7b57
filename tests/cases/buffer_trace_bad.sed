# deliberate test bug: gives every hold buffer a name that no stage of the flow inserted
s/\([ (]\)hold\([0-9][0-9]*\) /\1stray\2 /g
