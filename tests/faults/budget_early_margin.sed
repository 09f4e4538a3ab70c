# the credit pin of the front end arrives at 20 ps, above its 7 ps minimum but less than the top's 22 ps
# margin above it
s/^\(port u_front issue_credit input [-0-9.]*\) [-0-9.]*$/\1 20.00/
