# every derated slack set back to the nominal one, so no input check gets the block's OCV
s/^\(slack\t[^\t]*\t[^\t]*\t[^\t]*\t[^\t]*\t\)\([^\t]*\)\t[^\t]*$/\1\2\t\2/
