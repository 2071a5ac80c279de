# no reset at power-up, so the write-back pipeline starts with any contents
/first_reset: assume/d
