# The reference width and the replayed DE fall are both taken at de_end, so
# tying it low changes the outputs and the de_again proof must fail.
s/^\( *assign de_end = \).*;$/\11'b0;/
