# the clock runs only while a request enters, not while it passes the stages
s/ || (valid != 12'd0)//
