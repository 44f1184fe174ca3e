# planted: don't-use
/^ICG\*$/d
